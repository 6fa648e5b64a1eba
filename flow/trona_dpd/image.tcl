# trona_dpd layout picture of the database in TOP_IMAGE_DB, written to TOP_IMAGE

read_db $::env(TOP_IMAGE_DB)

# Cells, macros, pins and the keep-out, without the supply nets
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

gui::fit
save_image -area {0 0 350 175} -resolution 0.5 $::env(TOP_IMAGE)
