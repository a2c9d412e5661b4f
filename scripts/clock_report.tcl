set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set variant [expr {[info exists ::env(CLOCK_VARIANT)] ? $::env(CLOCK_VARIANT) : "eco"}]
set results build/$level/results/ihp-sg13g2/$level/$variant
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "6_final"}]
set abstract build/vsi_channel/views/$variant
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [file normalize [info script]]] stdcell_liberty.tcl]
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures {}

set inputs [list $results/$stage.odb]
if {$stage eq "6_final"} {
  lappend inputs $results/6_final.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "clock report FAIL: missing $file"
    exit 1
  }
}

# LIBRARIES OF ONE CORNER
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_stdcell_liberty $suffix
foreach size {1024x64 512x64 64x64 256x32} {
  read_liberty $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}
if {$level eq "vsi_top"} {
  read_liberty $abstract/vsi_channel_$corner.lib
}
read_db $results/$stage.odb
source $platform/setRC.tcl

# TIMING WITH THE BUILT TREE
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
} else {
  puts "clock report: $stage has no extracted parasitics, so wires are estimated from placement"
  estimate_parasitics -placement
}

# ARRIVALS AT THE SINKS
# Registers, macros and partitions are listed apart, because only the registers are balanced
# against each other and the others are balanced by their own insertion delay.
set sinks {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set master [[$pin instance] cell]
  set kind register
  if {[string match RM_IHPSG13_* [get_name $master]]} {
    set kind macro
  } elseif {[get_name $master] eq "vsi_channel"} {
    set kind partition
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    dict for {name seconds} $corners {
      dict lappend sinks [list $clock $kind] [expr {$seconds * 1e9}]
    }
  }
}
if {[dict size $sinks] == 0} {
  puts "clock report FAIL: no clocked sinks found"
  exit 1
}

puts [format "clock %s %s %s: %-6s %-9s %6s %8s %8s %8s %8s" $level $mode $corner clock sinks count min_ns mean_ns max_ns skew_ns]
dict for {key values} $sinks {
  lassign $key clock kind
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  puts [format "clock %s %s %s: %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $level $mode $corner $clock $kind \
    [llength $values] $low $mean $high [expr {$high - $low}]]
}

# CORE UTILIZATION
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization %s: core %.0f um2, cells %.0f um2, macros %.0f um2, %.1f%% of the core" \
  $level $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
