source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]

# PARASITICS
# The sign-off extraction of the routed database, one per corner, gives the timing that the repairs
# start from. The flow's own extraction is nominal only and read 0.55 ns of setup better at the top.
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STARTING STATE
# Each cell's master, place and status are kept, so that only the cells that the repairs add, resize
# or must move are legalized and rerouted.
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# SCAN OUTPUT BUFFERS
# The chains are stitched after the flow buffered the ports, so each scan output is still driven by
# its chain's last flop.
set buffer_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set port_nets {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  if {![vsi_rules::is_flop [[$driver getInst] getMaster]]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin [lindex [$bterm getBPins] 0]
  set pin_box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_nets $net $port_net
  utl::info FLW 941 "eco: [$buffer getName] between [[$driver getInst] getName] and [$bterm getName]"
}
global_connect

# REPAIRS
# Slew, capacitance and fanout first, then setup, then hold, each against the extracted wires.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# PADDING MISSES
# Diodes from the router's antenna repair were put in without the padding. Each flop or wide cell
# that lost its free site is moved, with the cell beside it.
set changed {}
foreach name [vsi_rules::unpadded_instances] {
  lappend changed $name
  set inst [$block findInst $name]
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box yMin] == [$box yMin] && [[$other getMaster] isCore]
        && [$other_box xMax] > [$box xMin] - 2000 && [$other_box xMin] < [$box xMax] + 2000} {
      lappend changed [$other getName]
    }
  }
}
utl::info FLW 942 "eco: [llength $changed] cells moved for padding"

# LEGALIZATION
# Cells that kept their master and place are locked, so that the placer moves only new, resized
# and padding-miss cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || $name in $changed} {
    continue
  }
  lassign [dict get $before $name] master x y status
  if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set dirty [dict create]
foreach net $port_nets {
  dict set dirty [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y status
    if {$master eq [[$inst getMaster] getName] && $x == [$box xMin] && $y == [$box yMin]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [dict values $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 943 "eco: [dict size $dirty] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL AND SUPPLIES
# Padding is counted before the fillers, which would otherwise count as neighbours.
set misses [vsi_rules::unpadded_instances]
utl::info FLW 944 "eco: [llength $misses] padded cells without a free site"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
