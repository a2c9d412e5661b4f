set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set results $::env(HANDOFF_RESULTS)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_OUT)
source [file join [file dirname [file normalize [info script]]] stdcell_liberty.tcl]
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# SLOW CORNER
read_stdcell_liberty slow_1p08V_125C
foreach sram [glob $srams/RM_IHPSG13_1P_*_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $sram
}
if {$level eq "vsi_top"} {
  read_liberty $views/vsi_channel_slow.lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# RESOLVED BUDGETS
# The project's SDC measures each port budget from the register nearest the mean clock arrival, with a
# procedure of the sign-off installation. The written copy names that register directly, so it reads
# without the procedure.
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "constraints/${level}_$mode.sdc"}]
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -no_timestamp $out
set written [read [open $out]]
if {[string first "source" $written] >= 0 || ![regexp {set_input_delay} $written]} {
  puts "handoff SDC FAIL: $out lost its budgets or still sources a file"
  exit 1
}
foreach expected {set_case_analysis set_timing_derate create_clock set_clock_uncertainty} {
  if {![regexp $expected $written]} {
    puts "handoff SDC FAIL: $out has no $expected"
    exit 1
  }
}
puts "handoff SDC $level $mode: [llength [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $written]] budgets by reference pin, written to $out"
