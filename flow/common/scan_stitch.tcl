# Stitch the scan flops into chains by location, after global placement.
# A level sets SCAN_CHAINS (chain count) and SCAN_PCLK_CHAIN (the chain of the pclk flops, or none).

namespace eval vsi_scan {}

# CLOCK OF A FLOP
# Follows the clock pin back through clock gates and buffers to the port that drives it.
proc vsi_scan::clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set source_inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$source_inst findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  utl::error FLW 921 "scan: no clock port found behind [$inst getName]"
}

# ORDER OF ONE CHAIN
# The chain runs north through the west half of its strip and back south through the east half, so
# that both of its ends lie near the south edge, where the scan ports are. Each half is taken in
# bands of 20 um, alternating direction.
proc vsi_scan::snake {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lrange $entries 0 [expr {$half - 1}]]
  set east [lrange $entries $half end]
  set band 20.0
  set order {}
  foreach side [list $west $east] direction {1 -1} {
    set bands {}
    foreach entry $side {
      dict lappend bands [expr {int(floor([lindex $entry 2] / $band))}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# SYNCHRONIZER STAGES
# A chain must not end on a synchronizer's first stage, so such a flop is moved to the start.
proc vsi_scan::is_first_stage {inst} {
  return [regexp {[./]stage1(\$|\[|$)} [$inst getName]]
}

# CHAIN ENDS AT THE PORTS
# The flop of the pool nearest a port's pin, skipping synchronizer first stages for a chain's end
proc vsi_scan::nearest {pool bterm skip_first_stage} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {double([$box xCenter]) / $units}]
  set y [expr {double([$box yCenter]) / $units}]
  set best -1
  set best_distance 0.0
  for {set at 0} {$at < [llength $pool]} {incr at} {
    lassign [lindex $pool $at] inst flop_x flop_y
    if {$skip_first_stage && [is_first_stage $inst]} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $at
      set best_distance $distance
    }
  }
  if {$best < 0} {
    utl::error FLW 927 "scan: no flop left for the end at [$bterm getName]"
  }
  return $best
}

proc vsi_scan::stitch {} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)
  set pclk_chain [expr {[info exists ::env(SCAN_PCLK_CHAIN)] ? $::env(SCAN_PCLK_CHAIN) : "none"}]

  # FLOPS BY CLOCK
  set clk_flops {}
  set pclk_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
    switch [clock_port $inst] {
      clk {lappend clk_flops $entry}
      pclk {lappend pclk_flops $entry}
      default {utl::error FLW 922 "scan: [$inst getName] is clocked from [clock_port $inst]"}
    }
  }
  if {$pclk_chain eq "none" && [llength $pclk_flops] > 0} {
    utl::error FLW 923 "scan: [llength $pclk_flops] pclk flops but no pclk chain"
  }

  # CHAIN ENDS
  # With SCAN_ENDS_AT_PORTS, each chain starts on the flop nearest its scan_in pin and ends on the
  # flop nearest its scan_out pin, taken from its clock's pool before the strips are cut. The port
  # nets then stay short and the register at each end shares the clock tree of the ports' own
  # registers, while the long wire to the chain's strip is an inner shift path.
  set ends {}
  if {[info exists ::env(SCAN_ENDS_AT_PORTS)] && $::env(SCAN_ENDS_AT_PORTS) eq "1"} {
    for {set index 0} {$index < $chains} {incr index} {
      set pool_name [expr {$index eq $pclk_chain ? "pclk_flops" : "clk_flops"}]
      foreach side {in out} {
        set bterm [$block findBTerm "scan_${side}\[$index\]"]
        if {$bterm eq "NULL"} {
          utl::error FLW 928 "scan: no port scan_${side}\[$index\]"
        }
        set pool [set $pool_name]
        set at [nearest $pool $bterm [expr {$side eq "out"}]]
        dict set ends $index $side [lindex $pool $at]
        set $pool_name [lreplace $pool $at $at]
      }
    }
  }

  # STRIPS ALONG X
  set clk_chains [expr {$pclk_chain eq "none" ? $chains : $chains - 1}]
  set clk_flops [lsort -real -index 1 $clk_flops]
  set count [llength $clk_flops]
  set groups {}
  for {set i 0} {$i < $clk_chains} {incr i} {
    set first [expr {$i * $count / $clk_chains}]
    set last [expr {($i + 1) * $count / $clk_chains - 1}]
    lappend groups [snake [lrange $clk_flops $first $last]]
  }

  # STRIPS TO PORTS
  # Strips go west to east, and so do the chains' ports.
  set ports {}
  for {set i 0} {$i < $chains} {incr i} {
    if {$i ne $pclk_chain} {
      lappend ports $i
    }
  }
  set ordered {}
  foreach index $ports group $groups {
    dict set ordered $index $group
  }
  if {$pclk_chain ne "none"} {
    dict set ordered $pclk_chain [snake $pclk_flops]
  }
  dict for {index chain_ends} $ends {
    dict set ordered $index [list [dict get $chain_ends in] {*}[dict get $ordered $index] [dict get $chain_ends out]]
  }

  # CONNECTIONS
  dict for {index group} $ordered {
    if {[llength $group] == 0} {
      utl::error FLW 924 "scan: chain $index is empty"
    }
    for {set moved 0} {$moved < [llength $group] && [is_first_stage [lindex $group end 0]]} {incr moved} {
      set group [linsert [lrange $group 0 end-1] 0 [lindex $group end]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 925 "scan: ports of chain $index are missing"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }

    foreach entry $group {
      set inst [lindex $entry 0]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # The output port leaves its tie net, and a tie cell left without loads is removed.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    utl::info FLW 926 "scan: chain $index holds [llength $group] flops"
  }
}

vsi_scan::stitch
