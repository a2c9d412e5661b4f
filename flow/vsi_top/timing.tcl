source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(VSI_MODE)
set reports $::env(REPORTS_DIR)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VSI_ROOT)/constraints/vsi_top_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose

# PLACED AREA
# Utilization counts cells and macros, the partitions included, over the core.
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "VSI placed_cells %d cell_area_um2 %.0f utilization_pct %.1f" $cells $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# SETUP AT SLOW
set report $reports/3_timing_$mode.rpt
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -corner slow -path_delay max -sort_by_slack -format end -group_path_count 200 >> $report

# HOLD AT BOTH CORNERS
# The SRAMs' input hold is largest at the slow corner, so hold is not judged at the fast corner alone.
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 >> $report

# SUMMARY
foreach clock {clk pclk} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -to [get_clocks $clock]] 0]
  puts [format "VSI %s %s setup_wns_ns %.3f" $mode $clock [get_property $path slack]]
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
