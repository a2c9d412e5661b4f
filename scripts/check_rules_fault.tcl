set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/stdcell_liberty.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set source [setting RULES_FAULT_ODB $root/build/vsi_channel/placed.odb]
set top_source [setting RULES_FAULT_TOP_ODB $root/build/vsi_top/results/ihp-sg13g2/vsi_top/eco/6_final.odb]
set abstract [setting RULES_FAULT_LEF $root/build/vsi_channel/abstract/vsi_channel.lef]
set clock_port [setting RULES_FAULT_CLOCK clk]
set work $root/build/rules/fault
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set failures {}

proc run_check {name settings} {
  foreach variable {RULES_ODB RULES_LEF RULES_STAGE} {
    unset -nocomplain ::env($variable)
  }
  dict for {variable value} $settings {
    set ::env($variable) $value
  }
  set status 0
  if {[catch {exec openroad -no_init -no_splash -exit $::root/scripts/check_rules.tcl 2>@1} output]} {
    set status 1
    regsub {\nchild process exited abnormally$} $output {} output
  }
  set log [open $::work/$name.log w]
  puts $log $output
  close $log
  set counts {a 0 b 0 c 0}
  foreach line [split $output \n] {
    if {[regexp {^a\. trunk segments.*: (\d+), above Metal5: (\d+)} $line -> below above]} {
      dict set counts a [expr {$below + $above}]
    } elseif {[regexp {^b\. within the clearance.*: (\d+)$} $line -> hits]} {
      dict set counts b $hits
    } elseif {[regexp {^c\. without a free site on each side: (\d+), unplaced or off a row: (\d+)} $line -> unpadded off_row]} {
      dict set counts c [expr {$unpadded + $off_row}]
    } elseif {[regexp {^rules: (PASS|FAIL.*)$} $line -> verdict]} {
      dict set counts verdict $verdict
    } elseif {[regexp {^not judged: (.*)$} $line -> reason]} {
      dict lappend counts not_judged $reason
    }
  }
  dict set counts status $status
  return $counts
}

proc lookup {values key} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return {}
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

if {![file exists $source] || ![file exists $abstract] || ![file exists $top_source]} {
  puts "rules fault: FAIL (needs $source, $top_source and $abstract)"
  exit 1
}
file delete -force $work
file mkdir $work
file copy $source $work/source.odb

# BASELINE
set base [run_check baseline [list RULES_ODB $work/source.odb RULES_STAGE final]]

# FAULTS
read_stdcell_liberty slow_1p08V_125C
read_db $work/source.odb
namespace eval vsi_rules {
  variable check_only 1
}
source $root/flow/common/rules.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set pitch [vsi_rules::to_dbu $vsi_rules::reserved_pitch]
set track_pitch [vsi_rules::to_dbu $vsi_rules::track_pitch]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_k [expr {([$die yMin] + [$die yMax]) / 2 / $pitch}]

# Trunk net: a buffer on the clock port's net drives a second buffer through a new net, which gets
# 20 um of Metal3 mid-die. Existing nets keep their pins, so their own via stacks stay allowed.
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || $port eq ""} {
  puts "rules fault: FAIL (no port $clock_port)"
  exit 1
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set driver [odb::dbInst_create $block $buffer_master rules_fault_driver]
set load [odb::dbInst_create $block $buffer_master rules_fault_load]
set trunk [odb::dbNet_create $block rules_fault_trunk]
[$driver findITerm A] connect [$port getNet]
[$driver findITerm X] connect $trunk
[$load findITerm A] connect $trunk
set wire [odb::dbWire_create $trunk]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $center_x [expr {$center_k * $pitch + $track_pitch}]
$encoder addPoint [expr {$center_x + 20000}] [expr {$center_k * $pitch + $track_pitch}]
$encoder end

# Clock-gate input: 20 um of Metal3 mid-die on the net into the engine's clock gate, whose loads are
# the gate and buffers only, so the net is a trunk.
proc plant_metal3 {net layer x y} {
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x [expr {$y - 100}] [expr {$x + 20000}] [expr {$y + 100}] STRIPE
}
set gate_net ""
foreach inst [$block getInsts] {
  if {[string match u_engine.u_clock_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate_net [[$inst findITerm CLK] getNet]
  }
}
if {$gate_net eq "" || $gate_net eq "NULL"} {
  puts "rules fault: FAIL (no clock gate u_engine.u_clock_gate* with a clock net)"
  exit 1
}
plant_metal3 $gate_net [$tech findLayer Metal3] $center_x [expr {($center_k - 3) * $pitch + $track_pitch}]

# Metal5: a minimum wire on a reserved track and a 0.62 um landing one track off another, both
# faults. A minimum wire one track off a third is 0.22 um clear, so it must pass.
set metal5 [$tech findLayer Metal5]
set net [odb::dbNet_create $block rules_fault_metal5]
set wire [odb::dbWire_create $net]
$encoder begin $wire
set y [expr {($center_k + 2) * $pitch}]
$encoder newPath $metal5 ROUTED
$encoder addPoint $center_x $y
$encoder addPoint [expr {$center_x + 20000}] $y
set y [expr {($center_k + 4) * $pitch + $track_pitch}]
$encoder newPath $metal5 ROUTED
$encoder addPoint $center_x $y
$encoder addPoint [expr {$center_x + 20000}] $y
$encoder end
set swire [odb::dbSWire_create $net ROUTED]
set y [expr {($center_k + 6) * $pitch + $track_pitch}]
odb::dbSBox_create $swire $metal5 $center_x [expr {$y - 310}] [expr {$center_x + 620}] [expr {$y + 310}] STRIPE

# Padding: two flops of one master moved to abut inside the widest empty stretch of a row.
set flop_masters {}
foreach name [vsi_rules::padded_masters] {
  if {[vsi_rules::is_flop [[ord::get_db] findMaster $name]]} {
    lappend flop_masters $name
  }
}
set by_master {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $flop_masters && [$inst isPlaced]} {
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
}
set flops {}
dict for {name instances} $by_master {
  if {[llength $instances] > [llength $flops]} {
    set flops $instances
  }
}
set flops [lrange $flops 0 1]
set width [expr {2 * [[[lindex $flops 0] getMaster] getWidth]}]
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER" && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set best {"" 0 0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set edge [$box xMin]
  foreach cell [lsort -integer -index 0 [lookup $occupied [$box yMin]]] {
    lassign $cell low high
    if {$low - $edge > [lindex $best 2]} {
      set best [list $row $edge [expr {$low - $edge}]]
    }
    set edge [expr {max($edge, $high)}]
  }
}
lassign $best row edge room
set site [[$row getSite] getWidth]
expect {$room >= $width + 4 * $site} "no empty stretch for two flops"
set x [expr {$edge + 2 * $site}]
foreach flop $flops {
  $flop setOrient [$row getOrient]
  $flop setLocation $x [[$row getBBox] yMin]
  $flop setPlacementStatus PLACED
  set x [[$flop getBBox] xMax]
}
puts "planted: Metal3 on rules_fault_trunk and on [$gate_net getName], two Metal5 faults on rules_fault_metal5,\
  [join [lmap flop $flops {$flop getName}] { and }] abutted at y [ord::dbu_to_microns [[$row getBBox] yMin]] um"
write_db $work/fault.odb

set fault [run_check fault [list RULES_ODB $work/fault.odb RULES_STAGE final]]
foreach {item planted} {a 2 b 2 c 2} {
  expect {[dict get $fault $item] - [dict get $base $item] == $planted} \
    "item $item: [dict get $base $item] before, [dict get $fault $item] after, $planted planted"
}
expect {[dict get $fault status] != 0 && [string match FAIL* [dict get $fault verdict]]} "the faulted database passed"

# PARTITION CLOCK NET AT THE TOP
# 20 um of Metal3 mid-die on the net into the first partition's clock pin, above the partition's tree.
set top_base [run_check top_baseline [list RULES_ODB $top_source RULES_STAGE final]]
set ::env(RULES_FAULT_TOP_ODB) $top_source
if {[catch {exec openroad -no_init -no_splash -exit $root/scripts/check_rules_fault_top.tcl 2>@1} output]} {
  puts $output
  puts "rules fault: FAIL (the top's fault was not planted)"
  exit 1
}
puts [lindex [regexp -all -inline -line {^planted: .*$} $output] end]
set top_fault [run_check top_fault [list RULES_ODB $work/top_fault.odb RULES_STAGE final]]
expect {[dict get $top_fault a] - [dict get $top_base a] == 1} \
  "top item a: [dict get $top_base a] before, [dict get $top_fault a] after, 1 planted"
expect {[dict get $top_fault status] != 0 && [string match FAIL* [dict get $top_fault verdict]]} "the faulted top database passed"

# ABSTRACT
# The first Metal5 strip moves onto the reserved track at y 2.1 um, and a polygon is added that the
# check cannot measure.
set text [read [set handle [open $abstract]]]
close $handle
set strip {(\n\s*LAYER Metal5 ;\n\s*)RECT 0\.000 [0-9.]+ ([0-9.]+) [0-9.]+ ;}
set moved "\\1RECT 0.000 2.000 \\2 2.200 ;\n      POLYGON 10.0 11.0 12.0 11.0 12.0 12.0 10.0 12.0 ;"
expect {[regsub $strip $text $moved text] == 1} "no Metal5 strip found in $abstract"
set handle [open $work/fault.lef w]
puts -nonewline $handle $text
close $handle
set lef_base [run_check lef_baseline [list RULES_LEF $abstract]]
set lef_fault [run_check lef_fault [list RULES_LEF $work/fault.lef]]
expect {[dict get $lef_fault b] - [dict get $lef_base b] == 1} \
  "abstract: [dict get $lef_base b] before, [dict get $lef_fault b] after, 1 planted"
expect {[llength [lookup $lef_fault not_judged]] > 0} "abstract: the polygon was not reported"
expect {[dict get $lef_fault status] != 0} "the faulted abstract passed"

# MISSING INPUT
set missing [run_check missing [list RULES_ODB $work/absent.odb]]
expect {[dict get $missing status] != 0} "a missing database passed"

# SUMMARY
puts [format "%-22s %-8s %-8s %-8s %s" run a b c verdict]
foreach {name counts} [list "database" $base "database, faulted" $fault "top" $top_base "top, faulted" $top_fault \
                           "abstract" $lef_base "abstract, faulted" $lef_fault "missing database" $missing] {
  puts [format "%-22s %-8s %-8s %-8s %s" $name [dict get $counts a] [dict get $counts b] [dict get $counts c] \
          [lookup $counts verdict]]
}
puts "logs in $work"
if {[llength $failures] > 0} {
  puts "rules fault: FAIL ([join $failures {; }])"
  exit 1
}
puts "rules fault: PASS (every planted fault was reported)"
exit 0
