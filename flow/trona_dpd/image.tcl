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

# Cells of an ECO, marked where TOP_IMAGE_MARK lists their name patterns, and a second
# picture of their area in TOP_IMAGE_ZOOM
set marked {}
if {[info exists ::env(TOP_IMAGE_MARK)]} {
  foreach pattern $::env(TOP_IMAGE_MARK) {
    select -type Inst -name $pattern -highlight 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend marked $inst
      }
    }
  }
}

gui::fit
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.4 $::env(TOP_IMAGE)

if {[llength $marked] && [info exists ::env(TOP_IMAGE_ZOOM)]} {
  set box [[lindex $marked 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  foreach inst $marked {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set margin [expr {2 * $dbu}]
  gui::set_display_controls "Nets/Clock" visible false
  save_image -area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
                                  [expr {$y2 + $margin}]] {expr {$value / double($dbu)}}] \
    -resolution 0.05 $::env(TOP_IMAGE_ZOOM)
}
