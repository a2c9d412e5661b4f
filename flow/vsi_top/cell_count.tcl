source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
source $::env(VSI_RULES)

# Flops count at their scan twin's size and padding counts as area, as for the partition outline.
set padded [vsi_rules::padded_masters]
set site_width 0.48
set logic 0
set buffers 0
set flops 0
set area 0.0
set padded_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL" && [$cell is_buffer]} {
    incr buffers
    continue
  }
  incr logic
  set height [ord::dbu_to_microns [$master getHeight]]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * $height}]
  if {[vsi_rules::is_flop $master]} {
    incr flops
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  if {[$master getName] in $padded} {
    set width [expr {$width + 2 * $site_width}]
  }
  set padded_area [expr {$padded_area + $width * $height}]
}
puts [format "VSI cells_total %d" [expr {$logic + $buffers}]]
puts [format "VSI cells_logic %d" $logic]
puts [format "VSI cells_buffers %d" $buffers]
puts [format "VSI flops %d" $flops]
puts [format "VSI cell_area_um2 %.0f" $area]
puts [format "VSI padded_area_um2 %.0f" $padded_area]
