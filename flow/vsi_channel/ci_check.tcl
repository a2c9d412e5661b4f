source [file join [file dirname [file normalize [info script]]] ../../scripts/stdcell_liberty.tcl]
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set mode $::env(CHECK_MODE)
set failures {}

read_stdcell_liberty slow_1p08V_125C
foreach size {1024x64 512x64 64x64} {
  read_liberty $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(CHANNEL_WORK)/ci/placed.odb

# CONSTRAINTS THAT MATCH NOTHING
# Every lookup that finds nothing is counted while the SDC is read.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_reported $id $message
}
read_sdc constraints/vsi_channel_$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach message $unmatched {
  lappend failures "$mode SDC: $message"
}

# UNCONSTRAINED ENDPOINTS
set report $::env(CHANNEL_WORK)/ci/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
set source [open $report]
set lines [split [string trim [read $source]] \n]
close $source
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  lappend failures "$mode check_setup: [lindex $lines 0] ([llength $lines] lines in $report)"
}

# LEGAL MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  lappend failures "macros: [llength $macros] found, 4 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Cells are not on rows yet after global placement, so the grid is traced with the macros only.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "CI CHECK FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CI CHECK PASS: $mode constraints, macros and supplies"
