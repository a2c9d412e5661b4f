set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source scripts/flat_block.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting VIEW_MODE func]
set corner [setting VIEW_CORNER slow]
set sdc [setting VIEW_SDC build/handoff/vsi_top/vsi_top_$mode.sdc]
set out [file normalize [setting VIEW_OUT build/vsi_top/views/eco]]
set guard [setting VIEW_GUARD 0.010]
set script [file normalize [info script]]
file mkdir $out/raw

# LEVEL
# vsi_top is timed flat from its sign-off files, one view for each mode and corner. vsi_channel is timed
# alone from a flow result (VIEW_RESULTS: 6_final.v, and VIEW_SPEF or the result's own 6_final.spef),
# one view for each corner in the mode of VIEW_SDC, and named as the top's flow reads it.
set level [setting VIEW_LEVEL vsi_top]
switch -- $level {
  vsi_top {
    set name vsi_top_${mode}_$corner
  }
  vsi_channel {
    set name vsi_channel_$corner
    set results [file normalize [setting VIEW_RESULTS build/vsi_channel/results/ihp-sg13g2/vsi_channel/eco]]
    set spef [file normalize [setting VIEW_SPEF $results/6_final.spef]]
  }
  default {
    puts "view FAIL: unknown level $level"
    exit 1
  }
}

proc read_view_block {corner} {
  if {$::level eq "vsi_top"} {
    return [read_flat_block $corner]
  }
  set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  if {![dict exists $corner_names $corner]} {
    error "unknown corner $corner"
  }
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set libraries [list [stdcell_liberty_file [dict get $corner_names $corner]]]
  foreach size {64x64 512x64 1024x64} {
    lappend libraries $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_[dict get $sram_corners $corner].lib
  }
  set netlist $::results/6_final.v
  foreach file [concat $libraries [list $netlist $::spef]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  foreach library $libraries {
    read_liberty $library
    report_liberty $library
  }
  read_verilog $netlist
  if {[catch {link_design -no_black_boxes vsi_channel} message] || ![sta::network_is_linked]} {
    error "vsi_channel did not link: $message"
  }
  read_spef $::spef
  return [list $::spef]
}

# RAW VIEW
# The writer runs in a session of its own, without the input drivers, because it would add the clock
# port's driver to every arc, and because it leaves the output loads changed behind it.
if {[setting VIEW_STEP ""] eq "writer"} {
  if {[catch {read_view_block $corner} message]} {
    puts "view FAIL: $message"
    exit 1
  }
  set ::clock_tree_built 1
  port_clock_sdc $sdc $out/raw/$name.sdc
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $out/raw/$name.sdc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $name -cell_name $level $out/raw/$name.lib
  exit 0
}

# ARRIVAL AT THE VIEW'S CLOCK PINS
# The view alone, its clock pins driven as the SDC drives them. The view's arcs count from this
# arrival, which the chip's session puts in front of them.
if {[setting VIEW_STEP ""] eq "pins"} {
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_stdcell_liberty $suffix
  read_liberty $out/raw/$name.lib
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set clock_ports [regexp -all -inline {create_clock [^\n]*\[get_ports \{(\w+)\}\]} $text]
  set clock_ports [lmap {line port} $clock_ports {set port}]
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_timing_derate)} $line]
        || ([regexp {^set_driving_cell .*\[get_ports \{(\w+)\}\]$} $line -> port] && $port in $clock_ports)} {
      lappend kept $line
    }
  }
  set stream [open $out/raw/$name.pins.sdc w]
  puts $stream [join $kept \n]
  close $stream
  set stream [open $out/raw/$name.pins.v w]
  puts $stream "module ${level}_pins ([join $clock_ports {, }]);"
  puts $stream "  input [join $clock_ports {, }];"
  puts $stream "  $level u_top ([join [lmap port $clock_ports {format .%s(%s) $port $port}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $out/raw/$name.pins.v
  link_design ${level}_pins
  read_sdc $out/raw/$name.pins.sdc
  sta::worst_slack_cmd max
  set stream [open $out/raw/$name.pins w]
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} at {0 1} {
      set edge_time [expr {[lindex [$clock waveform] $at] * 1e9}]
      foreach bound {early late} property {arrival_min arrival_max} {
        puts $stream "[get_name $clock] $edge $bound [expr {[get_property [get_pins u_top/$port] ${property}_$edge] - $edge_time}]"
      }
    }
  }
  close $stream
  exit 0
}

# DRIVER DELAY AT THE VIEW'S DATA PINS
# The view alone, each data input driven as the SDC drives it, with a zero input delay. The chip's
# session sees its driver load the view's pin as one lumped capacitance; the flat block sees the port's
# routed net, whose resistance makes the driver slower on a long net. The wrapper and SDC come from the
# main session ($name.ports.v, $name.ports.sdc); one line per port, edge and bound.
if {[setting VIEW_STEP ""] eq "ports"} {
  set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_stdcell_liberty $suffix
  read_liberty $out/raw/$name.lib
  read_verilog $out/raw/$name.ports.v
  link_design ${level}_ports
  set ::clock_tree_built 1
  read_sdc $out/raw/$name.ports.sdc
  set_clock_latency -source 0 [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::worst_slack_cmd max
  set stream [open $out/raw/$name.ports w]
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    set pin [get_pins -quiet u_top/$port_name]
    if {$pin eq ""} {
      puts "view FAIL: no pin u_top/$port_name in the view"
      exit 1
    }
    foreach edge {rise fall} {
      foreach bound {early late} property {arrival_min arrival_max} {
        set value [get_property $pin ${property}_$edge]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
          puts $stream "$port_name $edge $bound $value"
        }
      }
    }
  }
  close $stream
  exit 0
}

file delete -force $out/$name.lib $out/$name.arcs $out/raw/$name.lib $out/raw/$name.pins $out/raw/$name.ports
set ::env(VIEW_STEP) writer
set writer [open [list | sh -c "sta -no_init -no_splash -threads 1 -exit $script > $out/raw/$name.log 2>&1"] r]

if {[catch {read_view_block $corner} message]} {
  puts "view FAIL: $message"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
port_clock_sdc $sdc $out/$name.sdc
read_sdc $out/$name.sdc
set_clock_latency -source 0 [all_clocks]
file delete $out/$name.sdc

set stream [open $sdc]
set sdc_text [read $stream]
close $stream
set derate {}
foreach line [split $sdc_text \n] {
  if {[regexp {^set_timing_derate (-cell_delay )?-(early|late) ([0-9.]+)$} $line -> cells bound factor]} {
    dict set derate $bound $factor
  }
}
if {![dict exists $derate early] || ![dict exists $derate late]} {
  puts "view FAIL: no cell-delay derate for both bounds in $sdc"
  exit 1
}
set loads {}
foreach {line value ports} [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]*)\}\]} $sdc_text] {
  foreach port $ports {
    dict set loads $port $value
  }
}

# INPUT CAPACITANCE RANGES
# The writer gives each input the largest capacitance of its net. The standard cells' pins have a
# capacitance range, so the view carries the net's range too, and hold at the chip sees the lightest load.
set capacitance_ranges {}
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    puts "view FAIL: no total capacitance in the report of [get_full_name $net]"
    exit 1
  }
  dict set capacitance_ranges [get_full_name $port] [list $low [expr {$high eq "" ? $low : $high}]]
}

# MEASUREMENTS ON THE FLAT BLOCK
# Every figure below carries the SDC's derates, which the writer leaves out. Data times count from the
# data port's first load, since the chip adds its own driver's delay up to the view's pin. Clock times
# count from the clock's source here and from the view's clock pin once that arrival is known.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::worst_slack_cmd max

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# The netlists name each port's net after the port.
proc first_loads {port_name} {
  set net [get_nets -quiet $port_name]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Earliest or latest arrival over the port's first loads, the one that makes the view pessimistic
proc load_arrival {pins property pick} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      continue
    }
    lappend values $value
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

# INPUT CHECKS
# Setup takes the late data and the early capture clock, hold the reverse. A bound set with
# -ignore_clock_latency counts no capture latency, so its arc is the data delay and the check time.
set measured {clocked {} bounded {}}
set input_ports 0

# Each data port's input delays, one clock each (the budgets name one), which the driver delay at the
# port's first loads counts from: the converted SDC counts them from the clock's edge at its source.
set input_delays {}
set block_drive {}
foreach {line value clock bound ports} [regexp -all -inline -line \
    {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) -add_delay(?: -reference_pin \[get_pins \{[^\}]*\}\])? \[get_ports \{([^\}]+)\}\]$} $sdc_text] {
  foreach port $ports {
    if {[dict exists $input_delays $port $bound]} {
      puts "view FAIL: $port has more than one -$bound input delay in $sdc"
      exit 1
    }
    dict set input_delays $port $bound $value
    dict set input_delays $port clock $clock
  }
}
set unclocked_bounds 0
foreach port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  set pins [first_loads $port_name]
  if {![llength $pins]} {
    continue
  }
  incr input_ports
  foreach edge {rise fall} {
    foreach delay {max min} {
      set property [expr {$delay eq "max" ? "arrival_max_$edge" : "arrival_min_$edge"}]
      set start [load_arrival $pins $property [expr {$delay eq "max" ? "min" : "max"}]]
      set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
      if {$start ne "" && [dict exists $input_delays $port_name $delay]} {
        dict set block_drive $port_name $edge [expr {$delay eq "max" ? "late" : "early"}] \
          [expr {$start - [dict get $input_delays $port_name $delay]}]
      }

      # A port with no input delay, such as a reset under a bound, has no arrival of its own at its loads,
      # so the first path gives it, which holds only for a single load.
      if {$start eq "" && [llength $paths]} {
        if {[llength $pins] != 1} {
          puts "view FAIL: $port_name has no input delay and [llength $pins] first loads"
          exit 1
        }
        set start [get_property [lindex [get_property [lindex $paths 0] points] 1] arrival]
      }
      foreach path $paths {
        if {[$path is_output_delay]} {
          puts "view FAIL: $port_name reaches output [get_full_name [get_property $path endpoint]], which this view does not model"
          exit 1
        }
        set clock [$path target_clk]

        # A bound can end on a pin that case analysis leaves without a check, where no arc can stand.
        if {$clock eq "NULL" && [$path is_path_delay] && ![$path is_check]} {
          incr unclocked_bounds
          continue
        }
        if {$clock eq "NULL" || $clock eq "" || $start eq ""} {
          puts "view FAIL: $port_name to [get_full_name [get_property $path endpoint]] has no capture clock or no start arrival\
            (clock '$clock', start '$start', role [$path check_role], bound [$path is_path_delay])"
          exit 1
        }
        set clock_name [get_name $clock]
        set role [expr {[$path check_role] in {setup recovery} ? "setup" : "hold"}]
        set data [expr {[ns [$path data_arrival_time]] - $start}]
        set margin [ns [$path margin]]
        set latency [ns [$path target_clk_delay]]
        if {[$path is_path_delay]} {
          set kind bounded
          set value [expr {$data + $margin}]
        } elseif {$role eq "setup"} {
          set kind clocked
          set value [expr {$data - $latency + $margin}]
        } else {
          set kind clocked
          set value [expr {$latency + $margin - $data}]
        }
        set key [list $port_name $clock_name $role $edge]
        if {![dict exists $measured $kind $key] || $value > [dict get $measured $kind $key]} {
          dict set measured $kind $key $value
        }
      }
    }
  }
}

# OUTPUT ARRIVALS
set arrivals {}
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 100 -endpoint_path_count 100] {
        if {[$path is_path_delay]} {
          continue
        }
        set clock [get_property $path startpoint_clock]
        if {$clock eq "" || $clock eq "NULL"} {
          puts "view FAIL: unclocked path to $port_name"
          exit 1
        }
        set key [list $port_name [get_name $clock] $edge]
        set value [ns [$path data_arrival_time]]
        if {$delay eq "max"} {
          if {![dict exists $arrivals $key late] || $value > [dict get $arrivals $key late]} {
            dict set arrivals $key late $value
          }
        } else {
          if {![dict exists $arrivals $key early] || $value < [dict get $arrivals $key early]} {
            dict set arrivals $key early $value
          }
        }
      }
    }
  }
}

# CLOCK LATENCY
set latencies {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 4
  set text [sta::redirect_string_end]
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\\n" $text -> low high]} {
      puts "view FAIL: no $edge latency of $clock_name"
      exit 1
    }
    dict set latencies $clock_name $edge early $low
    dict set latencies $clock_name $edge late $high
  }
}

# FIGURES FROM THE VIEW'S CLOCK PINS
# Latencies and clock-to-output times count from the arrival at the view's clock pin, as the chip's
# session will see it. Bounds set with -ignore_clock_latency count no capture latency.
if {[catch {close $writer} message] || ![file exists $out/raw/$name.lib]} {
  puts "view FAIL: the writer's session failed, see $out/raw/$name.log"
  exit 1
}
set ::env(VIEW_STEP) pins
if {[catch {exec sta -no_init -no_splash -threads 1 -exit $script > $out/raw/$name.pins.log 2>@1}] || ![file exists $out/raw/$name.pins]} {
  puts "view FAIL: the clock pins' session failed, see $out/raw/$name.pins.log"
  exit 1
}
set pin_arrival {}
set stream [open $out/raw/$name.pins]
foreach line [split [string trim [read $stream]] \n] {
  lassign $line clock edge bound value
  dict set pin_arrival $clock $edge $bound $value
}
close $stream

# DRIVER DELAY AT THE DATA PINS (vsi_top)
# The check arcs count from the port's first loads, and the chip's session puts its driver's delay into
# the view's lumped pin capacitance in front of them. Where the block's routed port net makes that
# driver slower than the lumped load does (a long port net: scan_in[0] ran 1.2 mm to its first load in
# the 1.1 sign-off run), the difference goes into the arc on the pessimistic side only: added to setup
# when the block's late delay is longer, to hold when the view's early delay is longer. A partition's
# views are read by the top's flow, whose result is timed flat by the flat-timing check, and keep the
# arcs as measured.
set view_drive {}
set corrected {}
if {$level eq "vsi_top"} {
  set buses {}
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $port_name -> base index]} {
      dict lappend buses $base $index
    } else {
      dict set buses $port_name {}
    }
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set range ""
    if {$indices ne ""} {
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  input $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set stream [open $out/raw/$name.ports.v w]
  puts $stream "module ${level}_ports ([join [dict keys $buses] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  $level u_top (\n[join $connections ,\n]\n  );"
  puts $stream "endmodule"
  close $stream
  set kept {}
  foreach line [split $sdc_text \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_timing_derate|set_driving_cell)} $line]} {
      lappend kept $line
    }
  }
  dict for {port delays} $input_delays {
    foreach bound {max min} {
      lappend kept "set_input_delay 0 -clock \[get_clocks \{[dict get $delays clock]\}\] -$bound -add_delay \[get_ports \{$port\}\]"
    }
  }
  set stream [open $out/raw/$name.ports.sdc w]
  puts $stream [join $kept \n]
  close $stream
  set ::env(VIEW_STEP) ports
  if {[catch {exec sta -no_init -no_splash -threads 1 -exit $script > $out/raw/$name.ports.log 2>@1}] || ![file exists $out/raw/$name.ports]} {
    puts "view FAIL: the data pins' session failed, see $out/raw/$name.ports.log"
    exit 1
  }
  set stream [open $out/raw/$name.ports]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line port edge bound value
    dict set view_drive $port $edge $bound $value
  }
  close $stream
  dict for {port edges} $block_drive {
    if {![dict exists $view_drive $port]} {
      puts "view FAIL: no driver delay at the view's pin $port"
      exit 1
    }
  }
}

set checks [dict get $measured bounded]
dict for {key value} [dict get $measured clocked] {
  lassign $key port clock role edge
  set value [expr {$role eq "setup" ? $value + [dict get $pin_arrival $clock rise early]
                                    : $value - [dict get $pin_arrival $clock rise late]}]
  if {$level eq "vsi_top" && [dict exists $block_drive $port $edge]} {
    set bound [expr {$role eq "setup" ? "late" : "early"}]
    if {![dict exists $view_drive $port $edge $bound] || ![dict exists $block_drive $port $edge $bound]} {
      puts "view FAIL: no $bound driver delay of $port $edge in the block or the view"
      exit 1
    }
    set block_delay [dict get $block_drive $port $edge $bound]
    set view_delay [dict get $view_drive $port $edge $bound]
    set difference [expr {$role eq "setup" ? $block_delay - $view_delay : $view_delay - $block_delay}]
    if {$difference > 0} {
      set value [expr {$value + $difference}]
      if {![dict exists $corrected $port] || $difference > [dict get $corrected $port]} {
        dict set corrected $port $difference
      }
    }
  }
  if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
    dict set checks $key $value
  }
}
set outputs {}
dict for {key bounds} $arrivals {
  lassign $key port clock edge
  foreach bound {early late} {
    if {[dict exists $bounds $bound]} {
      dict set outputs $key $bound [expr {[dict get $bounds $bound] - [dict get $pin_arrival $clock rise $bound]}]
    }
  }
}
set tree {}
dict for {clock edges} $latencies {
  dict for {edge bounds} $edges {
    dict set tree [list $clock min_clock_tree_path $edge] \
      [expr {[dict get $bounds early] - [dict get $pin_arrival $clock $edge early] - $guard}]
    dict set tree [list $clock max_clock_tree_path $edge] \
      [expr {[dict get $bounds late] - [dict get $pin_arrival $clock $edge late] + $guard}]
  }
}

# REWRITE
# Check arcs take the measured values plus the guard, clock-tree paths the measured latencies. The chip
# derates a clock-to-output arc as a cell delay, late for setup and early for hold, so each table is
# shifted to lie between the block's latest arrival over the late derate and its earliest over the
# early one, with up to the guard on each side.
proc table_at {index values load} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $load > [lindex $index [expr {$at + 1}]]} {incr at} {}
  set x0 [lindex $index $at]
  set x1 [lindex $index [expr {$at + 1}]]
  set y0 [lindex $values $at]
  set y1 [lindex $values [expr {$at + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# One timing group with every value line passed through a command, which gets the table's
# group, index and values and returns the new values
proc rewrite_group {lines command} {
  set result {}
  set group ""
  set index ""
  foreach line $lines {
    regexp {^\s*(\w+)\([^)]*\) \{} $line -> group
    regexp {^\s*index_1\("([^"]*)"\);} $line -> index
    if {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
      set line "${indent}values(\"[{*}$command $group $index $values]\");"
    }
    lappend result $line
  }
  return $result
}

proc check_value {key group index values} {
  if {![string match *_constraint $group]} {
    return $values
  }
  lappend key [expr {[string match rise* $group] ? "rise" : "fall"}]
  if {![dict exists $::checks $key]} {
    lappend ::unmatched "check $key"
    return $values
  }
  dict set ::used $key 1
  set new [format %.5f [expr {[dict get $::checks $key] + $::guard}]]
  lappend ::report [format "check %-18s %-5s %-6s %-4s raw %9.5f view %9.5f" {*}$key $values $new]
  return $new
}

proc tree_value {key group index values} {
  lappend key [expr {$group eq "cell_rise" ? "rise" : "fall"}]
  if {![dict exists $::tree $key]} {
    lappend ::unmatched "tree $key"
    return $values
  }
  dict set ::used $key 1
  set new [format %.5f [dict get $::tree $key]]
  lappend ::report [format "tree  %-18s %-19s %-4s raw %9.5f view %9.5f" {*}$key $values $new]
  return $new
}

proc delay_value {key load group index values} {
  if {$group ni {cell_rise cell_fall}} {
    return $values
  }
  lappend key [expr {$group eq "cell_rise" ? "rise" : "fall"}]
  if {![dict exists $::outputs $key late] || ![dict exists $::outputs $key early]} {
    lappend ::unmatched "delay $key"
    return $values
  }
  dict set ::used $key 1
  set nominal [table_at $index $values $load]
  set low [expr {[dict get $::outputs $key late] / [dict get $::derate late]}]
  set high [expr {[dict get $::outputs $key early] / [dict get $::derate early]}]
  # With a pin capacitance range the earliest path sees lighter loads than the latest, and one table
  # cannot hold both. The slow view keeps the latest figure for setup and the fast view the earliest
  # for hold, the checks that bind at those corners; flat timing judges the other side.
  if {$high < $low - 0.001} {
    lappend ::spread [expr {$low - $high}]
    set target [expr {$::corner eq "fast" ? $high : $low}]
  } else {
    set target [expr {$low + min($::guard, ($high - $low) / 2)}]
  }
  set shift [expr {$target - $nominal}]
  lappend ::report [format "delay %-18s %-5s %-4s nominal %9.5f late %9.5f early %9.5f view %9.5f" {*}$key $nominal \
                      $low $high $target]
  return [join [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $shift}]}] ,]
}

set stream [open $out/raw/$name.lib]
set lines [split [read $stream] \n]
close $stream
set written {}
set used {}
set report {}
set unmatched {}
set spread {}
set pin ""
set capacitance 0.0
set delay_arcs 0
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set stdcells [stdcell_liberty_file $corner_name]
set library_comment "standard cells timed with [file tail $stdcells], revision [liberty_revision $stdcells]"
set commented 0
set ranged 0
for {set at 0} {$at < [llength $lines]} {incr at} {
  set line [lindex $lines $at]
  if {[regexp {^(\s*comment\s*:\s*)"";$} $line -> comment_head]} {
    set comment_at [llength $written]
    lappend written $line
    incr commented
    continue
  }
  if {[regexp {^(\s*area : [0-9.]+)\s*$} $line -> head]} {
    lappend written "$head;"
    continue
  }
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
  regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance
  if {[regexp {^(\s*)capacitance : [0-9.]+;} $line -> indent] && [dict exists $capacitance_ranges $pin]} {
    lappend written $line
    lassign [dict get $capacitance_ranges $pin] low high
    foreach edge {rise fall} {
      lappend written [format "%s%s_capacitance_range (%.5f, %.5f);" $indent $edge $low $high]
    }
    incr ranged
    continue
  }
  if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    lappend written $line
    continue
  }
  set group [list $line]
  while {[incr at] < [llength $lines]} {
    lappend group [lindex $lines $at]
    if {[lindex $lines $at] eq "$indent\}"} {
      break
    }
  }
  set related $pin
  set type ""
  foreach entry $group {
    regexp {^\s*related_pin : "([^"]+)";} $entry -> related
    regexp {^\s*timing_type : (\S+);} $entry -> type
  }
  switch -- $type {
    setup_rising - hold_rising {
      set role [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      lappend written {*}[rewrite_group $group [list check_value [list $pin $related $role]]]
    }
    min_clock_tree_path - max_clock_tree_path {
      # The top's clock tree builder balances to a partition's max_clock_tree_path as a nominal
      # insertion delay, so a partition's view keeps the writer's nominal figures, as before 7fa5c07.
      # The top's views, which no builder reads, carry the measured figures.
      if {$level eq "vsi_channel"} {
        lappend written {*}$group
      } else {
        lappend written {*}[rewrite_group $group [list tree_value [list $pin $type]]]
      }
    }
    rising_edge {
      set load [expr {[dict get $loads $pin] + $capacitance}]
      lappend written {*}[rewrite_group $group [list delay_value [list $pin $related] $load]]
      incr delay_arcs
    }
    default {
      lappend unmatched "$pin $related $type"
      lappend written {*}$group
    }
  }
}

foreach key [dict keys $checks] {
  if {![dict exists $used $key]} {
    lappend unmatched "measured but not in the writer's view: $key"
  }
}
if {$ranged != [dict size $capacitance_ranges]} {
  puts "view FAIL: capacitance ranges written for $ranged of [dict size $capacitance_ranges] inputs"
  exit 1
}
if {$commented != 1} {
  puts "view FAIL: the writer's view has $commented empty library comments, expected one for the revision"
  exit 1
}
if {[llength $unmatched]} {
  puts "view FAIL: [llength $unmatched] arcs without a counterpart: [join [lrange $unmatched 0 9] {; }]"
  exit 1
}

# Outputs whose earliest and latest paths differ by more than the derates
set spread_limit [setting VIEW_SPREAD_LIMIT 0.150]
set widest_spread [expr {[llength $spread] ? [tcl::mathfunc::max {*}$spread] : 0.0}]
if {$widest_spread > $spread_limit} {
  puts [format "view FAIL: output spread %.4f ns beyond the derates, over the %.3f ns limit" $widest_spread $spread_limit]
  exit 1
}
if {[llength $spread]} {
  puts [format "view %s: %d output arcs spread beyond the derates, at most %.4f ns, written with the %s figure" \
    $name [llength $spread] $widest_spread [expr {$corner eq "fast" ? "earliest" : "latest"}]]
  append library_comment [format "; clock-to-output arcs hold the %s paths, and the %s are up to %.4f ns %s" \
    {*}[expr {$corner eq "fast" ? {earliest latest} : {latest earliest}}] $widest_spread \
    [expr {$corner eq "fast" ? "longer" : "shorter"}]]
}
lset written $comment_at "$comment_head\"$library_comment\";"

set stream [open $out/$name.arcs w]
puts $stream [join $report \n]
close $stream
set stream [open $out/$name.lib w]
puts -nonewline $stream [join $written \n]
close $stream
set widest ""
set widest_value 0.0
dict for {port difference} $corrected {
  if {$difference > $widest_value} {
    set widest $port
    set widest_value $difference
  }
}
if {$level eq "vsi_top"} {
  puts [format "view %s: driver delay into the routed port net over the lumped pin: %d ports, at most %.4f ns (%s)" \
    $name [dict size $corrected] $widest_value $widest]
}
puts "view $name: $input_ports inputs, [dict size $checks] check arcs from the flat block, $delay_arcs clock-to-output arcs,\
  $unclocked_bounds bounded ends without a check,\
  guard $guard ns, derates [dict get $derate early]/[dict get $derate late], $library_comment, written to $out/$name.lib"
exit 0
