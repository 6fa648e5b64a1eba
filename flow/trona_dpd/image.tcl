# trona_dpd layout picture: read_db, then save_image to the file in env(TOP_IMAGE)

read_db $::env(TOP_IMAGE_DB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::fit
save_image -area {0 0 350 175} -resolution 0.25 $::env(TOP_IMAGE)
