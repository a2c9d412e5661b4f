set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/vsi_channel/ci/placed.odb"}]
set config flow/vsi_channel/config.mk
set failures {}

proc fail {message} {
  lappend ::failures $message
}

# FLOW SETTINGS
set settings {}
set source [open $config]
foreach line [split [read $source] \n] {
  if {[regexp {^export\s+(PARTITION_\w+|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*=\s*(\S+)} $line -> name value]} {
    dict set settings $name $value
  }
}
close $source
foreach name {PARTITION_UTILIZATION PARTITION_PIN_HALO PARTITION_MACRO_HALO} {
  if {![dict exists $settings $name]} {
    puts "FLOORPLAN CHECK FAIL: $config has no $name"
    exit 1
  }
}

# DATABASE
if {![file exists $database]} {
  puts "FLOORPLAN CHECK FAIL: no placed database at $database"
  exit 1
}
source [file join [file dirname [file normalize [info script]]] stdcell_liberty.tcl]
read_stdcell_liberty slow_1p08V_125C
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# UTILIZATION
# Cells with their padding and macros over the core. The window allows the port buffers and tie cells
# that placement adds to the synthesized netlist.
namespace eval vsi_rules {
  variable check_only 1
}
source flow/common/rules.tcl
set padded [vsi_rules::padded_masters]
set site [[lindex [$block getRows] 0] getSite]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[$master getName] in $padded} {
    set width [expr {$width + 2 * $vsi_rules::pad_sites * [$site getWidth]}]
  }
  set area [expr {$area + [um $width] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
set target [dict get $settings PARTITION_UTILIZATION]
if {$utilization < $target - 0.02 || $utilization > $target + 0.06} {
  fail [format "utilization %.1f%% lies outside %.0f%% -2/+6 points" [expr {100 * $utilization}] [expr {100 * $target}]]
}

# MACROS, ORIENTATION AND KEEP-OUTS
# From south to north
set expected {
  RM_IHPSG13_1P_64x64_c2_bm_bist *u_state* MX
  RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank1* R0
  RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank0* MX
  RM_IHPSG13_1P_1024x64_c2_bm_bist *u_rotation* R0
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set pin_halo [ord::microns_to_dbu [dict get $settings PARTITION_PIN_HALO]]
set halo [ord::microns_to_dbu [dict get $settings PARTITION_MACRO_HALO]]
set column_top 0
foreach {master_name pattern orient} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one $master_name named $pattern, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], not $orient"
  }
  if {[$box xMin] != [$core xMin]} {
    fail "[$inst getName] is not against the west edge of the core"
  }
  if {[$box yMin] < $column_top} {
    fail "[$inst getName] is out of the column order"
  }
  set column_top [$box yMin]

  # The keep-out covers the macro and reaches past its pin edge and its other free edges.
  set pins_up [expr {$orient eq "MX"}]
  set need_below [expr {$pins_up ? $halo : $pin_halo}]
  set need_above [expr {$pins_up ? $pin_halo : $halo}]
  set covered 0
  foreach keep_out $blockages {
    if {[$keep_out xMin] <= [$box xMin] && [$keep_out xMax] >= [$box xMax] + $halo
        && [$keep_out yMin] <= [$box yMin] - $need_below && [$keep_out yMax] >= [$box yMax] + $need_above} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no keep-out of [um $halo] um (pin edge [um $pin_halo] um)"
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $expected] / 3} {
  fail "$macro_count macros, [expr {[llength $expected] / 3}] expected"
}

# PIN SIDES AND LAYERS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [expr {[string match prof_* $name] ? "north" : "south"}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "pin $name is on $layer"
      }
      set on_side [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {!$on_side} {
        fail "pin $name is not on the $side edge"
      }
    }
  }
}

# SCAN FLOPS AND CLOCK GATES
set scan 0
set plain 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[vsi_rules::is_flop $master]} {
    if {[$master findMTerm SCE] ne "NULL"} {
      incr scan
    } else {
      incr plain
      if {$plain <= 5} {
        fail "flop [$inst getName] ([$master getName]) has no scan input"
      }
    }
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    incr gates
  }
}
if {$scan == 0} {
  fail "no scan flops"
}
if {$plain > 0} {
  fail "$plain flops without scan"
}
if {$gates == 0} {
  fail "no clock gates"
}

# SCAN CHAINS
# Each chain is followed from its input port through the flops' scan inputs to its output port.
set chained 0
set lengths {}
for {set index 0} {$index < 4} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next [[[$iterm getInst] findITerm Q] getNet]
        incr length
        break
      }
    }
    if {$next eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          set end [$bterm getName]
        }
      }
      if {$end eq ""} {
        # Repair buffers may sit between two flops of a chain.
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && [string match sg13g2_buf* [$master getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
    }
    set net $next
  }
  if {$end eq ""} {
    fail "scan chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != $scan} {
  fail "chains hold $chained of $scan scan flops"
}

# ROUTING LAYERS
set tech [ord::get_db_tech]
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$high ne "Metal5" || $low ni {Metal1 Metal2}} {
  fail "signals route on $low-$high, not within Metal1-Metal5"
}
set clock_low [$block getMinLayerForClock]
set clock_high [$block getMaxLayerForClock]
if {$clock_low <= 0 || [[$tech findRoutingLayer $clock_low] getName] ne "Metal4"
    || [[$tech findRoutingLayer $clock_high] getName] ne "Metal5"} {
  fail "clock trunks are not held to Metal4-Metal5"
}

# RESERVED TRACKS
if {[llength [vsi_rules::reserved_obstructions $block]] == 0} {
  fail "no reserved Metal5 tracks"
}
foreach violation [lrange [vsi_rules::reserved_violations] 0 4] {
  fail "grid shape within the clearance of a reserved track: $violation"
}

# VERDICT
foreach failure $failures {
  puts "FLOORPLAN CHECK FAIL: $failure"
}
puts [format "floorplan check of %s: utilization %.1f%%, %d scan flops in chains of %s, %d clock gates" \
  $database [expr {100 * $utilization}] $scan [join $lengths ", "] $gates]
if {[llength $failures] > 0} {
  exit 1
}
puts "FLOORPLAN CHECK PASS"
