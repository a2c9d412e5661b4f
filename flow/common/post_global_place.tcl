source [file join [file dirname [info script]] scan_stitch.tcl]

# CHANNEL FLOPS RELEASED
# The flops that the floorplan fixed at their macro pins are legalized with the rest from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst vsi_channel_flop] ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Cells added by placement and repair join the supply nets here, since the grid step ran before them.
global_connect
