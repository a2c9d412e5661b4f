set root [file normalize [file join [file dirname [info script]] ..]]
source $root/scripts/stdcell_liberty.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set database [setting RULES_ODB]
set abstract [setting RULES_LEF]
set stage [setting RULES_STAGE final]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set srams [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [setting RULES_VIEWS $root/build/vsi_channel/abstract]
set example_limit [setting RULES_EXAMPLES 5]

proc lookup {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

set problems {}
set totals {}
proc cannot {message} {
  lappend ::problems $message
}

proc finish {} {
  set reasons {}
  dict for {item count} $::totals {
    if {$count > 0} {
      lappend reasons "$item $count"
    }
  }
  foreach message $::problems {
    puts "not judged: $message"
    lappend reasons $message
  }
  if {[llength $reasons] == 0} {
    puts "rules: PASS"
    exit 0
  }
  puts "rules: FAIL ([join $reasons {, }])"
  exit 1
}

if {($database eq "") == ($abstract eq "")} {
  cannot "give exactly one of RULES_ODB and RULES_LEF"
  finish
}
set input [expr {$database ne "" ? $database : $abstract}]
if {![file exists $input]} {
  cannot "no file $input"
  finish
}
if {$stage ni {placed final}} {
  cannot "RULES_STAGE is $stage, not placed or final"
  finish
}

# GEOMETRY IN DATABASE UNITS
proc load_rules {} {
  namespace eval ::vsi_rules {
    variable check_only 1
  }
  source $::root/flow/common/rules.tcl
  set ::units [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::pitch [vsi_rules::to_dbu $vsi_rules::reserved_pitch]
  set ::half [expr {[vsi_rules::to_dbu $vsi_rules::reserved_width] / 2}]
  set ::space [vsi_rules::to_dbu 0.21]      ;# M5.b
  set ::wide_space [vsi_rules::to_dbu 0.24] ;# M5.e
  set ::wide_width [vsi_rules::to_dbu 0.39]
}

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::units}]]
}

proc box_text {xl yl xh yh} {
  return "([um $xl] [um $yl]) ([um $xh] [um $yh])"
}

proc example {item text} {
  if {[llength [lookup $::examples $item {}]] < $::example_limit} {
    dict lappend ::examples $item $text
  }
}
set examples {}

proc print_examples {item} {
  foreach text [lookup $::examples $item {}] {
    puts "  $text"
  }
}

# RESERVED TRACKS
# A shape breaks the rule when its y range comes nearer than the clearance to the 0.2 um wire on
# any reserved track inside the outline. Integer units keep a shape at exactly the clearance legal.
proc check_metal5 {kind owner xl yl xh yh} {
  dict incr ::metal5_counts $kind
  set width [expr {min($xh - $xl, $yh - $yl)}]
  set clearance [expr {$width > $::wide_width ? $::wide_space : $::space}]
  set reach [expr {$::half + $clearance}]
  set first [expr {max($::track_first, -((-($yl - $reach + 1)) / $::pitch))}]
  set last [expr {min($::track_last, ($yh + $reach - 1) / $::pitch)}]
  if {$first > $last} {
    return
  }
  dict incr ::metal5_hits $kind
  set track [expr {$first * $::pitch}]
  if {$yh <= $track - $::half} {
    set gap "[um [expr {$track - $::half - $yh}]] um below"
  } elseif {$yl >= $track + $::half} {
    set gap "[um [expr {$yl - $track - $::half}]] um above"
  } else {
    set gap "across"
  }
  example b "$kind $owner Metal5 [box_text $xl $yl $xh $yh] is $gap the wire at y [um $track], clearance [um $clearance]"
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                     [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc box_via {box} {
  set via [$box getTechVia]
  if {$via eq "NULL" || $via eq ""} {
    set via [$box getBlockVia]
  }
  return $via
}

# Every piece of a routed wire as {name boxes}, a segment or patch with its one box and a via with the
# boxes of its layers, each box {layer xl yl xh yh}. The path iterator gives segments and vias but
# skips the RECT patches that the detailed router writes, so those are decoded from the raw wire.
proc wire_pieces {wire} {
  set pieces {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set boxes [via_boxes $via $x $y]
        if {[llength $boxes] == 0} {
          cannot "via without boxes in the wire of [[$wire getNet] getName]"
        }
        lappend pieces [list [$via getName] $boxes]
      } else {
        set layer [$shape getTechLayer]
        lappend pieces [list [$layer getName] [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  set points {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    if {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
      dict set points [$decoder getJunctionId] [list $x $y]
    } elseif {$opcode in {1 2 3}} {
      lassign [lookup $points [$decoder getJunctionValue] [list $x $y]] x y
    } elseif {$opcode == 8} {
      set index [$decoder getJunctionId]
      if {($index + 3 >= [$wire length]) || ([$wire getOpcode $index] & 31) != 14} {
        cannot "patch of the wire of [[$wire getNet] getName] not decoded"
        continue
      }
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      set layer [$decoder getLayer]
      lappend pieces [list "[$layer getName] patch" [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                                           [expr {$x + $dx2}] [expr {$y + $dy2}]]]]
    }
  }
  return $pieces
}

# Metal5 shapes of a master, pins and obstructions, in its own coordinates
proc master_metal5 {master} {
  if {[dict exists $::master_shapes [$master getName]]} {
    return [dict get $::master_shapes [$master getName]]
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes {*}[master_box $box pin]
      }
      foreach polygon [$mpin getPolygonGeometry] {
        if {[[$polygon getTechLayer] getName] eq "Metal5"} {
          cannot "polygon pin shape on Metal5 in [$master getName]"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes {*}[master_box $box obstruction]
  }
  foreach polygon [$master getPolygonObstructions] {
    if {[[$polygon getTechLayer] getName] eq "Metal5"} {
      cannot "polygon obstruction on Metal5 in [$master getName]"
    }
  }
  dict set ::master_shapes [$master getName] $boxes
  return $boxes
}
set master_shapes {}

proc master_box {box kind} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    set parts [via_boxes [box_via $box] $x $y]
  } else {
    set parts [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  set found {}
  foreach part $parts {
    lassign $part layer xl yl xh yh
    if {[$layer getName] eq "Metal5"} {
      lappend found [list $kind $xl $yl $xh $yh]
    }
  }
  return $found
}

proc print_metal5 {} {
  set parts {}
  foreach kind $::metal5_kinds {
    lappend parts "$kind [lookup $::metal5_counts $kind 0]"
  }
  set hits 0
  dict for {kind count} $::metal5_hits {
    incr hits $count
  }
  puts "b. Metal5 shapes checked: [join $parts {, }]"
  puts "b. within the clearance of a reserved track (0.21 um, 0.24 um beside widths over 0.39 um): $hits"
  print_examples b
  dict set ::totals b $hits
}
set metal5_counts {}
set metal5_hits {}

# DELIVERED ABSTRACT
if {$abstract ne ""} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $abstract
  load_rules
  set library [lindex [[ord::get_db] getLibs] end]
  set masters [$library getMasters]
  if {[llength $masters] != 1} {
    cannot "[llength $masters] macros in $abstract, one expected"
    finish
  }
  set master [lindex $masters 0]
  puts "rules: abstract $abstract, macro [$master getName] [um [$master getWidth]] x [um [$master getHeight]] um"
  lassign [$master getOrigin] origin_x origin_y
  if {$origin_x != 0 || $origin_y != 0} {
    cannot "macro origin is not 0 0"
  }

  # Text count of Metal5 geometry, so that a statement the reader dropped is caught
  set text_counts {pin 0 obstruction 0}
  set section ""
  set layer ""
  set source [open $abstract]
  foreach line [split [read $source] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      PIN {set section pin; set layer ""}
      OBS {set section obstruction; set layer ""}
      PORT - END {set layer ""}
      LAYER {set layer [lindex $words 1]}
      RECT {
        if {$layer eq "Metal5"} {
          dict incr text_counts $section
        }
      }
      POLYGON - PATH {
        if {$layer eq "Metal5"} {
          cannot "unchecked [lindex $words 0] on Metal5 in the $section geometry"
        }
      }
      VIA {
        if {$section ne ""} {
          cannot "unchecked VIA in the $section geometry"
        }
      }
    }
  }
  close $source

  set track_first 0
  set track_last [expr {[$master getHeight] / $pitch}]
  set metal5_kinds {pin obstruction}
  foreach shape [master_metal5 $master] {
    lassign $shape kind xl yl xh yh
    check_metal5 $kind [$master getName] $xl $yl $xh $yh
  }
  foreach kind $metal5_kinds {
    if {[lookup $metal5_counts $kind 0] != [dict get $text_counts $kind]} {
      cannot "$kind Metal5 rectangles: [dict get $text_counts $kind] in the text, [lookup $metal5_counts $kind 0] read"
    }
  }
  puts "b. reserved tracks: [expr {$track_last - $track_first + 1}] at y = k x [um $pitch] um"
  print_metal5
  if {[dict get $text_counts obstruction] == 0} {
    cannot "no Metal5 obstruction in the abstract, so the strips between the tracks are missing"
  }
  finish
}

# DATABASE AND VIEWS
read_db $database
set block [ord::get_db_block]
load_rules
read_stdcell_liberty slow_1p08V_125C
set missing_views {}
set partitions {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} {
      continue
    }
    set name [$master getName]
    set view ""
    foreach candidate [list $srams/${name}_slow_1p08V_125C.lib $views/${name}_slow.lib] {
      if {[file exists $candidate]} {
        set view $candidate
        break
      }
    }
    if {$view eq "$views/${name}_slow.lib"} {
      lappend partitions $name
    }
    if {$view eq ""} {
      lappend missing_views $name
    } else {
      read_liberty $view
    }
  }
}
set die [$block getDieArea]
puts "rules: database $database, block [$block getName], stage $stage, die [box_text [$die xMin] [$die yMin] [$die xMax] [$die yMax]] um"
if {[$die dx] == 0} {
  cannot "the database has no die area"
  finish
}
if {[$die yMin] != 0} {
  cannot "the die does not start at y 0, so the track phase is not that of the rule"
}

# CLOCK NETS
# A sink is the clock pin of a timing check or of a clock-to-output arc (flops, latches, macros, clock
# gates, partitions). The trace continues through buffers, inverters and the clock-to-output path of a
# clock gate. A net is a leaf only if it drives a sink that ends the tree there (a flop, latch or
# memory), so a net whose loads are clock gates, partition clock pins, buffers or inverters is a trunk.
# A partition's own tree starts at its clock pin and is checked in its own database.
set check_roles {setup hold recovery removal {Reg Clk to Q} {Latch En to Q}}
proc master_roles {master} {
  set name [$master getName]
  if {[dict exists $::roles $name]} {
    return [dict get $::roles $name]
  }
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "" || $cell eq "NULL"} {
    dict set ::roles $name {known 0 sinks {} through {}}
    return [dict get $::roles $name]
  }
  set sinks {}
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    # Arcs without a from pin (a timing model's internal checks) say nothing about clocks.
    if {[$arc_set from] eq "NULL"} {
      continue
    }
    set from [[$arc_set from] name]
    set role [$arc_set role]
    if {$role in $::check_roles} {
      lappend sinks $from
    } elseif {$role eq "combinational"} {
      lappend arcs $from [[$arc_set to] name]
    }
  }
  set sinks [lsort -unique $sinks]
  set through {}
  foreach {from to} $arcs {
    if {[$cell is_buffer] || [$cell is_inverter] || $from in $sinks} {
      dict lappend through $from $to
    }
  }
  dict set ::roles $name [list known 1 sinks $sinks through $through]
  return [dict get $::roles $name]
}
set roles {}

proc trace_clock {root_net} {
  set found {}
  set sink_count 0
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ni {INPUT INOUT}} {
        continue
      }
      set inst [$iterm getInst]
      set roles [master_roles [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      if {![dict get $roles known]} {
        dict lappend ::unknown_loads [$net getName] "[$inst getName]/$pin"
        continue
      }
      if {$pin in [dict get $roles sinks]} {
        incr sink_count
        if {![dict exists [dict get $roles through] $pin] && [[$inst getMaster] getName] ni $::partitions} {
          set leaf 1
        }
      }
      foreach output [lookup [dict get $roles through] $pin {}] {
        set output_term [$inst findITerm $output]
        if {$output_term eq "NULL"} {
          dict lappend ::unknown_loads [$net getName] "[$inst getName]/$output"
          continue
        }
        set next [$output_term getNet]
        if {$next ne "NULL" && $next ne ""} {
          lappend queue $next
        }
      }
    }
    dict set found [$net getName] [list $net $leaf]
  }
  return [list $found $sink_count]
}
set unknown_loads {}

set clock_ports {}
set clock_nets {}
set sinks_reached 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [trace_clock $net] found sink_count
  if {$sink_count > 0} {
    lappend clock_ports [$bterm getName]
    set clock_nets [dict merge $clock_nets $found]
    incr sinks_reached $sink_count
  }
}

set trunk_nets {}
set leaf_count 0
dict for {name entry} $clock_nets {
  lassign $entry net leaf
  if {$leaf} {
    incr leaf_count
  } else {
    lappend trunk_nets $net
  }
}

# Sink pins that no clock port reaches, such as the tied BIST clock of an SRAM
set unreached {}
foreach inst [$block getInsts] {
  set roles [master_roles [$inst getMaster]]
  foreach pin [dict get $roles sinks] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    if {![dict exists $clock_nets [$net getName]]} {
      dict lappend unreached [$net getName] "[$inst getName]/$pin"
    }
  }
}

puts "clock ports: [join $clock_ports { }]"
puts "clock nets: [dict size $clock_nets] ([llength $trunk_nets] trunk, $leaf_count leaf), $sinks_reached sink pins"
set unreached_pins 0
dict for {name pins} $unreached {
  incr unreached_pins [llength $pins]
}
puts "sink pins on nets that no clock port reaches: $unreached_pins on [dict size $unreached] nets"
set shown 0
dict for {name pins} $unreached {
  if {[incr shown] > $example_limit} {
    break
  }
  set drivers {}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[[$iterm getInst] getMaster] getName]
    }
  }
  puts "  $name: [llength $pins] pins, [lindex $pins 0], driven by [expr {$drivers eq "" ? "no cell" : [join $drivers]}]"
}

# A clock pin fed through logic other than buffers, inverters and clock gates hides the trunk above
# it, so only constant drivers (cells without inputs) are accepted here.
set hidden 0
dict for {name pins} $unreached {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr hidden [llength $pins]
        break
      }
    }
  }
}
if {$hidden > 0} {
  cannot "$hidden clock pins are fed through logic that the trace does not follow"
}
if {[llength $clock_ports] == 0} {
  cannot "no input port reaches a clock pin"
}
if {[dict size $unknown_loads] > 0} {
  cannot "[dict size $unknown_loads] nets traced from the inputs drive cells without a Liberty view, first [lindex [dict values $unknown_loads] 0 0]"
}

# A. CLOCK TRUNKS ON METAL4 AND METAL5
# Below Metal4 a trunk net may hold only the via stack to its own pins: any wire or via whose box lies
# within 0.5 um of the box of one of the net's instance or block pins. The margin is one Metal2 pitch,
# so the vias of a stack may sit on different track grids. Every other shape outside Metal4 and
# Metal5, including Via3 and TopVia1 away from a pin, is a violation.
set tech [ord::get_db_tech]
set low_level [[$tech findLayer Metal4] getRoutingLevel]
set high_level [[$tech findLayer Metal5] getRoutingLevel]
set stack_reach [vsi_rules::to_dbu 0.5]

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc layer_level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  # A cut layer sits between the routing layers below and above it.
  return [expr {[[$layer getLowerLayer] getRoutingLevel] + 0.5}]
}

if {$missing_views ne ""} {
  cannot "no Liberty view for [join $missing_views { }]"
}
if {$stage eq "placed"} {
  puts "a. not run: a placed database has no routing"
} else {
  set piece_count 0
  set stack_count 0
  set below 0
  set above 0
  set unrouted {}
  foreach net $trunk_nets {
    set pieces {}
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      set pieces [wire_pieces $wire]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          lappend pieces [list [[box_via $box] getName] [via_boxes [box_via $box] $x $y]]
        } else {
          set layer [$box getTechLayer]
          lappend pieces [list [$layer getName] [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
        }
      }
    }
    if {[llength $pieces] == 0} {
      lappend unrouted [$net getName]
      continue
    }
    set pins [pin_boxes $net]
    foreach piece $pieces {
      lassign $piece name boxes
      incr piece_count
      set levels [lmap box $boxes {layer_level [lindex $box 0]}]
      set xl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
      set yl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
      set xh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
      set yh [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]
      set bottom [tcl::mathfunc::min {*}$levels]
      set top [tcl::mathfunc::max {*}$levels]
      if {$bottom >= $low_level && $top <= $high_level} {
        continue
      }
      set at_pin 0
      foreach pin $pins {
        lassign $pin pxl pyl pxh pyh
        if {$xl >= $pxl - $stack_reach && $yl >= $pyl - $stack_reach
            && $xh <= $pxh + $stack_reach && $yh <= $pyh + $stack_reach} {
          set at_pin 1
          break
        }
      }
      if {$at_pin} {
        incr stack_count
        continue
      }
      if {$bottom < $low_level} {
        incr below
      } else {
        incr above
      }
      example a "[$net getName] $name [box_text $xl $yl $xh $yh]"
    }
  }
  puts "a. trunk nets: [llength $trunk_nets], wire segments, patches and vias: $piece_count, at a pin's own via stack: $stack_count"
  puts "a. trunk segments, patches and vias reaching below Metal4: $below, above Metal5: $above"
  print_examples a
  dict set totals a [expr {$below + $above}]
  if {[llength $trunk_nets] == 0} {
    cannot "no trunk net traced in a final database"
  }
  if {[llength $unrouted] > 0} {
    cannot "[llength $unrouted] trunk nets without wires, first [lindex $unrouted 0]"
  }
}

# B. RESERVED METAL5 TRACKS
# The flow's own reservations are obstructions exactly the size of the wire on a track across the
# die, clipped at its edges. They are counted apart, and every other obstruction is checked.
set track_first [expr {-((-[$die yMin]) / $pitch)}]
set track_last [expr {[$die yMax] / $pitch}]
set metal5_kinds {signal special pin obstruction fill instance}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    foreach piece [wire_pieces $wire] {
      foreach box [lindex $piece 1] {
        lassign $box layer xl yl xh yh
        if {[$layer getName] eq "Metal5"} {
          set owner [expr {[lindex $piece 0] eq "Metal5" ? [$net getName] : "[$net getName] [lindex $piece 0]"}]
          check_metal5 signal $owner $xl $yl $xh $yh
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set parts [via_boxes [box_via $box] $x $y]
        if {[llength $parts] == 0} {
          cannot "special via without boxes on [$net getName]"
        }
      } else {
        set parts [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach part $parts {
        lassign $part layer xl yl xh yh
        if {[$layer getName] eq "Metal5"} {
          check_metal5 special [$net getName] $xl $yl $xh $yh
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "Metal5"} {
        check_metal5 pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

set reservations 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal5"} {
    continue
  }
  set xl [$box xMin]
  set yl [$box yMin]
  set xh [$box xMax]
  set yh [$box yMax]
  set track [expr {round(double($yl + $yh) / 2 / $pitch) * $pitch}]
  if {$xl == [$die xMin] && $xh == [$die xMax] && $yl == max($track - $half, [$die yMin])
      && $yh == min($track + $half, [$die yMax])} {
    incr reservations
    continue
  }
  check_metal5 obstruction "at [box_text $xl $yl $xh $yh]" $xl $yl $xh $yh
}

foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq "Metal5"} {
    set rect [$fill getRect]
    check_metal5 fill "" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

foreach inst [$block getInsts] {
  set shapes [master_metal5 [$inst getMaster]]
  if {[llength $shapes] == 0} {
    continue
  }
  # The binding reaches neither the box constructor nor the transform, so the orientation is applied here.
  set box [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    cannot "[$inst getName] has orientation $orient"
    continue
  }
  foreach shape $shapes {
    lassign $shape kind xl yl xh yh
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
    }
    check_metal5 instance "[$inst getName] $kind" [expr {[$box xMin] + $xl}] [expr {[$box yMin] + $yl}] \
      [expr {[$box xMin] + $xh}] [expr {[$box yMin] + $yh}]
  }
}

puts "b. reserved tracks: [expr {$track_last - $track_first + 1}] at y = k x [um $pitch] um, reserving obstructions: $reservations"
print_metal5

# C. PADDING
# Placement padding lives in the detailed placer's memory and is not written to the database, so a
# final database is judged by its placement: no cell or macro may come within one site of a padded
# cell in its row. Fillers and decaps (class CORE SPACER) count as empty, because they are inserted
# after placement into the space that padding left. A row end is not a neighbour, since nothing can
# be placed past it, and such cells are only counted.
set padded [vsi_rules::padded_masters]
set gap [expr {$vsi_rules::pad_sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set row_cells {}
set blocks {}
set padded_count 0
set off_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks [$inst getBBox]
    continue
  }
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set is_padded [expr {[$master getName] in $padded}]
  if {$is_padded} {
    incr padded_count
  }
  if {![$inst isPlaced]} {
    if {$is_padded} {
      lappend off_row "[$inst getName] not placed"
    }
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    if {$is_padded} {
      lappend off_row "[$inst getName] at y [um [$box yMin]] off every row"
    }
    continue
  }
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst $is_padded]
}

set unpadded 0
set at_row_end 0
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  set reach_left ""
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] xl xh yh inst is_padded
    set previous $reach_left
    set reach_left [expr {$reach_left eq "" ? $xh : max($reach_left, $xh)}]
    if {!$is_padded} {
      continue
    }
    set left_free [expr {$previous eq "" ? $gap : $xl - $previous}]
    set right_free $gap
    for {set j [expr {$i + 1}]} {$j < $count && [lindex $cells $j 0] < $xh + $gap} {incr j} {
      set right_free [expr {min($right_free, [lindex $cells $j 0] - $xh)}]
    }
    foreach macro $blocks {
      if {[$macro yMin] < $yh && [$macro yMax] > $y
          && [$macro xMax] > $xl - $gap && [$macro xMin] < $xh + $gap} {
        set left_free [expr {min($left_free, $xl - [$macro xMax])}]
        set right_free [expr {min($right_free, [$macro xMin] - $xh)}]
      }
    }
    foreach segment [dict get $rows $y] {
      lassign $segment row_low row_high
      if {($xl >= $row_low && $xl - $row_low < $gap) || ($xh <= $row_high && $row_high - $xh < $gap)} {
        incr at_row_end
      }
    }
    if {$left_free < $gap || $right_free < $gap} {
      incr unpadded
      example c "[$inst getName] ([[$inst getMaster] getName]) at ([um $xl] [um $y]), [um $left_free] um free on the left, [um $right_free] um on the right"
    }
  }
}
puts "c. padded masters: [llength $padded], instances: $padded_count, padding read from the placement"
puts "c. padded cells at a row end, nothing placed beyond: $at_row_end"
puts "c. without a free site on each side: $unpadded, unplaced or off a row: [llength $off_row]"
print_examples c
foreach text [lrange $off_row 0 [expr {$example_limit - 1}]] {
  puts "  $text"
}
dict set totals c [expr {$unpadded + [llength $off_row]}]
if {[llength $padded] == 0} {
  cannot "no padded master found, so the libraries are not loaded"
}

finish
