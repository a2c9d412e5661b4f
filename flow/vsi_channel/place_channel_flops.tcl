source $::env(VSI_RULES)

# CHANNEL FLOPS FIXED
# The launch and capture flops keep their places at the macro pins through global placement.
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst vsi_channel_flop] ne "NULL"} {
    $inst setPlacementStatus FIRM
  }
}
