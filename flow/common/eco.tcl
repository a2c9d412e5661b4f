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

# CLOCK TRUNKS
# The trunks were routed first on Metal4 and Metal5, and their cells are held FIRM clear of the
# supply straps. The repairs must neither resize, buffer nor move them. Their wires are held in the
# route sessions that follow (eco_route.tcl).
source [file join [file dirname $::env(VSI_RULES)] trunks.tcl]
set trunk_nets [vsi_trunks::nets]
set trunk_names [dict create]
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
  $net setDoNotTouch 1
}
set clock_nets [vsi_trunks::reaching [vsi_trunks::clock_nets]]
set trunk_cells [vsi_trunks::cells $trunk_nets]
set gates 0
foreach inst $trunk_cells {
  # A clock gate's enable and test-enable nets stay open to repair, because a dont-touch load pin
  # stops every buffer on its net (RSZ-3006). The library has one gate of each kind, so a gate cannot
  # be resized, and the check after legalization holds its place.
  set data_inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![dict exists $clock_nets [$net getName]]} {
      incr data_inputs
    }
  }
  if {$data_inputs > 0} {
    incr gates
    continue
  }
  $inst setDoNotTouch 1
}
utl::info FLW 946 "eco: [llength $trunk_nets] trunk nets and [expr {[llength $trunk_cells] - $gates}] trunk cells held, $gates clock gates left open to repair"

remove_fillers
global_route -start_incremental

# BUFFER INSERTION
# A new buffer takes the given loads of a net onto a net of its own. The placer legalizes it later.
proc eco_buffer {net loads master name net_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set load_net [odb::dbNet_create $block $net_name]
  foreach load $loads {
    if {[string match *dbBTerm* $load]} {
      $load connect $load_net
    } else {
      $load disconnect
      $load connect $load_net
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net

  # An output port's net carries the port's name, and the netlist writer would then give that name to
  # both nets, joining the buffer's input to the port (a loop at sign-off). The name goes with the port.
  foreach load $loads {
    if {[string match *dbBTerm* $load] && [$load getName] eq [$net getName]} {
      $net rename ${net_name}_source
      $load_net rename [$load getName]
    }
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $load_net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# SCAN OUTPUT BUFFERS
# The chains are stitched after the flow buffered the ports, so each scan output is still driven by
# its chain's last flop.
set port_nets {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![vsi_rules::is_flop [[$driver getInst] getMaster]]} {
    continue
  }
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_net [eco_buffer $net [list $bterm] [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)] \
                  scan_out_buffer_$index scan_out_port_$index [$pin_box xMin] [$pin_box yMin]]
  lappend port_nets $net $port_net
  utl::info FLW 941 "eco: scan_out_buffer_$index between [[$driver getInst] getName] and [$bterm getName]"
}

# LONG WIRES
# repair_design judges a net by its own wire estimate, which some extracted wires exceed (a nand3_1
# with 0.22 pF of wire, an SRAM output with 0.08 pF). Each net that still breaks a slew or
# capacitance limit with its extracted wire gets a buffer beside its driver, which takes the wire.
#
# With ECO_LONG_WIRE_MARGIN (percent) above 0, a net also gets one when its extracted slew or
# capacitance comes within that margin of the limit: the last pass's routing moves such nets, and at
# the top two ended just over their limits at sign-off, 300.008 fF on a port buffer (66701b9) and
# 64.45 fF on an SRAM output (the trial of 28c237b). Clock nets are left to the tree in that band.
set long_nets [dict create]
set near_margin [expr {[info exists ::env(ECO_LONG_WIRE_MARGIN)] ? $::env(ECO_LONG_WIRE_MARGIN) : 0}]
if {$near_margin > 0} {
  with_output_to_variable checks {
    report_check_types -max_slew -max_capacitance -max_count 20000 -digits 5
  }
  set near 0
  foreach {line pin_name limit value slack} [regexp -all -inline -line \
      {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $checks] {
    if {$value <= $limit * (1.0 - $near_margin / 100.0)} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$slack >= 0 && [dict exists $clock_nets [$db_net getName]]} {
      continue
    }
    dict set long_nets [get_full_name $net] $db_net
    incr near
  }
  utl::info FLW 953 "eco: $near pins within $near_margin% of a slew or capacitance limit, or over it"
} else {
  with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -violators
  }
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violations] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set long_nets [get_full_name $net] [sta::sta_to_db_net $net]
    }
  }
}
set count 0
set pass [file tail $::env(RESULTS_DIR)]
foreach net [dict values $long_nets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [dict exists $trunk_names [$net getName]]} {
    continue
  }
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  set box [$driver getBBox]
  lappend port_nets $net [eco_buffer $net $loads [[ord::get_db] findMaster $::env(ECO_WIRE_BUFFER)] \
                            wire_buffer_${pass}_$count wire_buffer_net_${pass}_$count [$box xCenter] [$box yCenter]]
  incr count
}
utl::info FLW 945 "eco: $count nets over a slew or capacitance limit buffered at their driver"

# CLOCK PINS ON LONG WIRES
# A flop's clock pin whose slew is too high gets a buffer of its own beside it. Sign-off limits the
# flops' clock slew to 0.15 ns at the typical corner, which this session does not load. On the routed
# top the slow corner's clock slews run 1.17 times the typical ones, so the bound here is 0.165 ns at
# slow. SRAM and partition clock pins are left to the tree, because a buffer there would shift the
# balance that the tree was built to. The net that fed the pin then drives buffers alone and becomes a
# trunk, which the next session routes as one.
set clock_buffers {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {$slew <= $::env(ECO_CLOCK_SLEW) || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set index [llength $clock_buffers]
  eco_buffer $net [list $iterm] [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)] \
    clock_buffer_${pass}_$index clock_buffer_net_${pass}_$index $x $y
  lappend port_nets $net [$iterm getNet]
  lappend clock_buffers [$block findInst clock_buffer_${pass}_$index]
  utl::info FLW 950 [format "eco: clock_buffer_%s_%d before %s, slew %.3f ns at slow" $pass $index [get_full_name $pin] $slew]
}
global_connect

# REPAIRS
# Slew, capacitance and fanout first, then setup, then hold, each against the extracted wires. New
# nets have no wire in this session, so setup is repaired to a margin that covers them.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SLEW AFTER REPAIR
# The new cells' nets have no extracted wire here, and a delay cell driving an SRAM input's long
# wire broke its 0.6 ns slew limit at sign-off. Slew and capacitance are judged once more with every
# wire estimated from the placement.
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# HOLD AFTER THE SLEW PASS
# The slew pass resized and buffered paths that hold repair had just mended, and left one SRAM input
# 0.012 ns short of hold at sign-off. The extracted wires are read again over the estimates, so that
# the nets that kept their pins have their extracted wire and the new ones their estimate, and hold is
# repaired once more. A net whose pins changed keeps its whole extracted wire (warnings STA-1651),
# which errs on the slow side.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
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
if {[llength $clock_buffers] > 0} {
  vsi_trunks::clear_straps $clock_buffers
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TRUNK CELLS UNCHANGED
foreach inst $trunk_cells {
  set box [$inst getBBox]
  lassign [dict get $before [$inst getName]] master x y status
  if {$master ne [[$inst getMaster] getName] || $x != [$box xMin] || $y != [$box yMin]} {
    utl::error FLW 949 "eco: trunk cell [$inst getName] changed from $master at ($x $y)"
  }
}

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

# ACCESS POINTS
# The route session holds the trunks as special nets, and the router crashes computing access points
# there (dbITerm::setAccessPoint), so they are computed here for every pin, new cells included.
foreach net $trunk_nets {
  $net setDoNotTouch 0
}
set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
