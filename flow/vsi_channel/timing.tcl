set results $::env(CHANNEL_RESULTS)
set reports $::env(CHANNEL_WORK)/reports/placed
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [file normalize [info script]]] ../../scripts/stdcell_liberty.tcl]
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# SLOW CORNER
read_stdcell_liberty slow_1p08V_125C
foreach size {1024x64 512x64 64x64} {
  read_liberty $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
source $platform/setRC.tcl

# Levels count the cell outputs from the start pin to the end pin, the start's own clock-to-Q included.
proc path_summary {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set levels 0
  set counting 0
  foreach pin [lreverse [$path pins]] {
    if {$pin eq $start} {
      set counting 1
    }
    if {$counting && [$pin is_driver] && ![$pin is_top_level_port]} {
      incr levels
    }
  }
  return [format "%8.3f %8.3f %4d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    [sta::time_sta_ui [$path_end data_arrival_time]] $levels [get_full_name $start] [get_full_name [$path_end pin]]]
}

# MODE
set mode $::env(TIMING_MODE)
read_sdc constraints/vsi_channel_$mode.sdc
estimate_parasitics -placement

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "placed %s slow: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
  $mode [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]

set summary [open $reports/${mode}_slow_paths.txt w]
puts $summary "   slack  arrival levels  start -> end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [path_summary $path_end]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 \
  > $reports/${mode}_slow_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${mode}_slow_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_slow_drv.rpt

# LANE ENDPOINTS
# Worst setup slack into each group of the lanes' flops, the multipliers and the operand stages apart.
set lanes u_engine.u_lanes
foreach {group pattern} [list \
    "partial products" "$lanes.g_lane*.partial_*" \
    "accumulators" "$lanes.alpha* $lanes.beta* $lanes.gamma*" \
    "late operands" "$lanes.g_lane*.late_*" \
    "operand stages" "$lanes.stage*_word*" \
    "result rows" "$lanes.emit_samples* $lanes.held_row*" \
    "lane sums" "$lanes.total_*"] {
  set pins {}
  foreach name $pattern {
    foreach inst [get_cells -quiet $name] {
      set pin [get_pins -quiet [get_full_name $inst]/D]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  if {$pins eq {}} {
    utl::error FLW 941 "no flops found for the lane group $group"
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
  puts [format "placed %s slow lanes: %-16s %5d flops, worst setup slack %.3f ns" $mode $group [llength $pins] \
    [sta::time_sta_ui [$path_end slack]]]
}
