yosys -import
package require json

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# LIBRARIES
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set srams [env_or PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
source [file join [file dirname [file normalize [info script]]] stdcell_liberty.tcl]
set stdcells [stdcell_liberty_file slow_1p08V_125C]
set libraries [list $stdcells \
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
foreach library $libraries {
  read_liberty -lib $library
  report_liberty $library
}

set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach cell {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2} {
  lappend dont_use_args -dont_use $cell
}

# ENGINE RTL
set rtl [env_or ENGINE_RTL rtl]
set sources {}
foreach name {vsi_pkg vsi_clock_gate vsi_sram_512x64 vsi_sram_1024x64 chan_cordic
              chan_coefficient chan_lanes chan_window chan_rotation_memory chan_sequencer
              chan_project chan_engine} {
  lappend sources $rtl/$name.sv
}
# Without -j slang starts a thread per core.
read_slang -j 4 -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top chan_engine {*}$sources
# Initial values from read_slang are dropped, as the ORFS flow does for yosys-slang issue 119.
setattr -unset init
hierarchy -check -top chan_engine

# COARSE AND FINE SYNTHESIS
# The hierarchy is kept so that u_lanes is counted alone. With -hieropt constants still cross the
# module ports, so the total stays within 3 % of a flat synthesis.
synth -top chan_engine -booth -hieropt -noabc \
  -extra-map $platform/../common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# MAPPING
techmap -map $platform/cells_latch.v
dfflibmap -liberty $stdcells {*}$dont_use_args
opt
setundef -zero

abc -liberty $stdcells {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

# REPORT
stat {*}$liberty_args
set stat [json::json2dict [tee -q -s result.string stat -json {*}$liberty_args]]
set modules [dict get $stat modules]

# A submodule is listed among the cell types of its parent and is added once per instance. Macros
# are counted apart and left out of the standard cell area.
proc tally {modules module} {
  set cells 0
  set flops 0
  set area 0.0
  set macros 0
  dict for {type count} [dict get $modules $module num_cells_by_type] {
    if {[dict exists $modules \\$type]} {
      lassign [tally $modules \\$type] sub_cells sub_flops sub_area sub_macros
      incr cells [expr {$count * $sub_cells}]
      incr flops [expr {$count * $sub_flops}]
      set area [expr {$area + $count * $sub_area}]
      incr macros [expr {$count * $sub_macros}]
    } elseif {[string match sg13g2_* $type]} {
      incr cells $count
      set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
      if {[string match sg13g2_df* $type] || [string match sg13g2_sdf* $type]} {
        incr flops $count
      }
    } else {
      incr macros $count
    }
  }
  return [list $cells $flops $area $macros]
}

# Modules from read_slang are named after their instance path (chan_lanes$chan_engine.u_lanes).
set top \\chan_engine
set others [lsearch -all -inline -exact -not [lsort [dict keys $modules]] $top]
foreach module [linsert $others 0 $top] {
  lassign [split [string range $module 1 end] \$] name path
  if {$path eq ""} {
    set path $name
  }
  lassign [tally $modules $module] cells flops area macros
  log [format "size %s cells %d flops %d area %.0f macros %d path %s" \
    $name $cells $flops $area $macros $path]
}
