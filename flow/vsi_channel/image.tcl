read_db $::env(CHANNEL_WORK)/placed.odb

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
gui::fit
save_image -resolution 1.0 $::env(CHANNEL_WORK)/vsi_channel_placed.png
