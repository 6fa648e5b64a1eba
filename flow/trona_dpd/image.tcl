# trona_dpd layout picture of the database in TOP_IMAGE_DB, written to TOP_IMAGE

read_db $::env(TOP_IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Cells, macros, partitions, pins, the keep-out and the clock wires, without signal and supply
# wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Cells of an ECO, marked where TOP_IMAGE_MARK lists their name patterns
if {[info exists ::env(TOP_IMAGE_MARK)]} {
  foreach pattern $::env(TOP_IMAGE_MARK) {
    select -type Inst -name $pattern -highlight 0
  }
}

gui::fit
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.4 $::env(TOP_IMAGE)
