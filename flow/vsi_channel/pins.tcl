# EAST REGION
# Pins sit only over the east region, where all vertical traffic runs. The west end lies past the
# macros' keep-out.
set block [ord::get_db_block]
set die [$block getDieArea]
set east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
}
set low [ord::dbu_to_microns [expr {$east + [ord::microns_to_dbu $::env(PARTITION_MACRO_HALO)]}]]
set high [ord::dbu_to_microns [$die xMax]]

# PIN SIDES
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match prof_* [$bterm getName]]} {
    lappend north [$bterm getName]
  } else {
    lappend south [$bterm getName]
  }
}

set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" $low $high]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.2f-%.2f" $low $high]
