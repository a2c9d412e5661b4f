source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VSI_IMAGE_STAGE).odb

# Larger pictures fail to write in a session without a display, and only options given to save_image apply there.
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 4000}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Misc/Instances/Blockages true} \
  $::env(VSI_IMAGE)
