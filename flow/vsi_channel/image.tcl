set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
if {$stage eq "placed"} {
  read_db $::env(CHANNEL_WORK)/placed.odb
} else {
  read_db $::env(CHANNEL_RESULTS)/6_final.odb
}

gui::set_display_controls "Layers/*" visible [expr {$stage ne "placed"}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible [expr {$stage ne "placed"}]
gui::set_display_controls "Nets/Clock" visible [expr {$stage ne "placed"}]
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Blockages/Routing" visible false
gui::set_display_controls "Blockages/Placement" visible [expr {$stage eq "placed"}]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false

# The viewer has no size offscreen, so the area is given.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 800 \
  $::env(CHANNEL_WORK)/vsi_channel_$stage.png
