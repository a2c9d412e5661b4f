source $::env(VSI_RULES)

# PARTS OF THE OUTLINE
set site_width 0.48
set row_group 18.9                            ;# five rows, also a multiple of the 2.1 um reserved pitch
set margin_x 10.08
set margin_bottom 11.34                       ;# rows start on the 3.78 um grid
set margin_top 11.76                          ;# keeps the die height on the 2.1 um grid

# MACRO COLUMN
set block [ord::get_db_block]
set macro_area 0.0
set column_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set macro_area [expr {$macro_area + $width * $height}]
  set column_height [expr {$column_height + $height}]
}

# PADDED CELL AREA
# Flops count at their scan twin's size and padding counts as area. Buffers from ABC are left out
# because the floorplan step removes them.
set padded [vsi_rules::padded_masters]
set cell_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL" && [$cell is_buffer]} {
    continue
  }
  if {[vsi_rules::is_flop $master]} {
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {$twin ne "NULL"} {
      set master $twin
    }
    incr flop_count
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  if {[$master getName] in $padded} {
    set width [expr {$width + 2 * $site_width}]
  }
  set cell_area [expr {$cell_area + $width * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}

# CORE AND DIE
set parts_height [expr {$::env(PARTITION_SOUTH_BAND) + $::env(PARTITION_CHANNEL_B) + $::env(PARTITION_BANK_GAP) \
  + $::env(PARTITION_CHANNEL_A) + $::env(PARTITION_NORTH_BAND) + $column_height}]
set core_height [expr {ceil($::env(PARTITION_CORE_HEIGHT) / $row_group - 1e-6) * $row_group}]
if {$parts_height > $core_height + 1e-6} {
  utl::error FLW 923 [format "outline: column and bands need %.2f um, more than the %.2f um core height" \
    $parts_height $core_height]
}
set core_width [expr {($macro_area + $cell_area) / ($::env(PARTITION_UTILIZATION) * $core_height)}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_bottom [expr {$margin_x + $core_width}] [expr {$margin_bottom + $core_height}]]

utl::info FLW 921 [format "outline: %d cells (%d flops) of %.0f um2 padded, macros %.0f um2" $cell_count $flop_count $cell_area $macro_area]
utl::info FLW 922 [format "outline: core %.2f x %.2f um at %.1f%%, die %s" $core_width $core_height \
  [expr {100.0 * ($macro_area + $cell_area) / ($core_width * $core_height)}] $::env(DIE_AREA)]
