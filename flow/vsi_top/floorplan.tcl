# OUTLINE
# The outline is built from the partition abstract and the top's own regions, so it follows the abstract when it changes.
set channel_master [[ord::get_db] findMaster vsi_channel]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_width [expr {double([$channel_master getWidth]) / $dbu}]
set partition_height [expr {double([$channel_master getHeight]) / $dbu}]

# About 520 signals cross the height of u_image between the lower band and the corridor, and beside a macro
# only Metal2 and Metal4 run north-south, about 2.5 free tracks per um after the global-route derates.
# The two columns beside the macros are sized for that with 10% to spare.
set margin_x 19.2           ;# 40 sites
set margin_y 18.9           ;# 9 reserved-track periods, 5 rows
set channel 20.16           ;# plain channel between partitions 0/1 and 2/3
set centre_width 1014.72    ;# 512x64 macro plus two wiring columns of 115 um
set corridor 94.5           ;# south corridor, 25 rows
set strip 20.0              ;# north strip for the profile input buffers

set row_height 3.78

set core_width [expr {4 * $partition_width + 2 * $channel + $centre_width}]
set core_height [expr {ceil(($corridor + $partition_height + $strip) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "vsi_top outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
