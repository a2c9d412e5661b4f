# SOFT BLOCKAGES WEST OF THE EAST REGION
# The bands west of the east region are kept free too, since a gate in the south band that reads
# u_state's flops would cross the macro to reach them. They are made after the macro placer, whose
# check that the cells fit counts a soft blockage as lost area, although it places no macro here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(PARTITION_MACRO_HALO)]
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    *u_state.u_macro {set state $inst}
    *u_bank1.u_macro {set bank1 $inst}
    *u_bank0.u_macro {set bank0 $inst}
    *u_rotation.u_macro {set rotation $inst}
  }
}
set east [expr {[[$rotation getBBox] xMax] + $halo}]
foreach {low high} [list [$core yMin] [[$state getBBox] yMin] \
                         [[$state getBBox] yMax] [[$bank1 getBBox] yMin] \
                         [[$bank0 getBBox] yMax] [[$rotation getBBox] yMin] \
                         [[$rotation getBBox] yMax] [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $low $east $high]
  $blockage setSoft
}
