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
set output_guard [setting VIEW_OUTPUT_GUARD 0.001]
set data_axis [setting VIEW_DATA_TRANSITIONS "0.005 0.1 0.5"]
set clock_axis [setting VIEW_CLOCK_TRANSITIONS "0.05 0.35"]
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
      if {$level eq "vsi_top"} {
        foreach bound {slew_early slew_late} property {slew_min slew_max} {
          puts $stream "[get_name $clock] $edge $bound [get_property [get_pins u_top/$port] ${property}_$edge]"
        }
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
      foreach bound {early late slew_early slew_late} property {arrival_min arrival_max slew_min slew_max} {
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

# The top's grid is timed first with ideal edges at the pins, since a driving cell wins over a later
# set_input_transition. The SDC's drivers are applied after it.
set drivers {}
if {$level eq "vsi_top"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    lappend ::drivers $args
  }
}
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

# GRID OF EDGES (vsi_top)
# Each point drives every data pin and every clock pin with an ideal edge of the axes' transitions, so
# that each figure counts from the view's own pin: check arcs from the data port, clock-to-output and
# clock-tree figures from the clock port.
proc grid_checks {} {
  set values {}
  foreach port [all_inputs -no_clocks] {
    set port_name [get_full_name $port]
    if {![llength [first_loads $port_name]]} {
      continue
    }
    foreach edge {rise fall} {
      foreach delay {max min} {
        foreach path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
          set clock [$path target_clk]
          if {$clock eq "NULL" && [$path is_path_delay] && ![$path is_check]} {
            continue
          }
          if {[$path is_output_delay] || $clock eq "NULL" || $clock eq ""} {
            error "$port_name to [get_full_name [get_property $path endpoint]] has no capture clock in the grid"
          }
          set role [expr {[$path check_role] in {setup recovery} ? "setup" : "hold"}]
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set data [expr {[ns [$path data_arrival_time]] - $start}]
          set margin [ns [$path margin]]
          set latency [ns [$path target_clk_delay]]
          if {[$path is_path_delay]} {
            set value [expr {$data + $margin}]
          } elseif {$role eq "setup"} {
            set value [expr {$data - $latency + $margin}]
          } else {
            set value [expr {$latency + $margin - $data}]
          }
          set key [list $port_name [get_name $clock] $role $edge]
          if {![dict exists $values $key] || $value > [dict get $values $key]} {
            dict set values $key $value
          }
        }
      }
    }
  }
  return $values
}

proc grid_outputs {} {
  set values {}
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
            error "unclocked path to $port_name in the grid"
          }
          set key [list $port_name [get_name $clock] $edge]
          set value [ns [$path data_arrival_time]]
          set bound [expr {$delay eq "max" ? "late" : "early"}]
          if {![dict exists $values $key $bound] || ($delay eq "max" ? $value > [dict get $values $key $bound]
                                                                     : $value < [dict get $values $key $bound])} {
            dict set values $key $bound $value
          }
        }
      }
      foreach bound {early late} property {slew_min slew_max} {
        dict set values [list $port_name slew $edge] $bound [get_property $port ${property}_$edge]
      }
    }
  }
  return $values
}

proc grid_latencies {} {
  set values {}
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\\n" $text -> low high]} {
        error "no $edge latency of [get_name $clock] in the grid"
      }
      dict set values [get_name $clock] $edge early $low
      dict set values [get_name $clock] $edge late $high
    }
  }
  return $values
}

set grid {}
if {$level eq "vsi_top"} {
  set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]]
  set grid_start [clock seconds]
  if {[catch {
    foreach clock_slew $clock_axis {
      set_input_transition $clock_slew $clock_ports
      foreach data_slew $data_axis {
        set_input_transition $data_slew [all_inputs -no_clocks]
        dict set grid checks $data_slew $clock_slew [grid_checks]
      }
      dict set grid outputs $clock_slew [grid_outputs]
      dict set grid latencies $clock_slew [grid_latencies]
    }
  } message]} {
    puts "view FAIL: $message"
    exit 1
  }
  puts "view $name: grid of [llength $data_axis] data and [llength $clock_axis] clock transitions timed in\
    [expr {[clock seconds] - $grid_start}] s"

  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  foreach arguments $drivers {
    set_driving_cell {*}$arguments
  }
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

# TABLES OVER EDGES (vsi_top)
# Every table holds the grid's figures. Where the table, read at the edges that the SDC's drivers give
# at the view's pins, would be optimistic against the figure measured with those drivers, the whole
# table moves by the difference the pessimistic way.
proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set at 0} {$at < $last && $value > [lindex $axis [expr {$at + 1}]]} {incr at} {}
  set x0 [lindex $axis $at]
  set x1 [lindex $axis [expr {$at + 1}]]
  return [list $at [expr {($value - $x0) / ($x1 - $x0)}]]
}

proc interpolate {axis values x} {
  lassign [bracket $axis $x] at t
  set y0 [lindex $values $at]
  return [expr {$y0 + ([lindex $values [expr {$at + 1}]] - $y0) * $t}]
}

proc interpolate2 {rows columns matrix x y} {
  lassign [bracket $rows $x] at t
  set low [interpolate $columns [lindex $matrix $at] $y]
  set high [interpolate $columns [lindex $matrix [expr {$at + 1}]] $y]
  return [expr {$low + ($high - $low) * $t}]
}

proc shifted {values shift} {
  return [lmap value $values {expr {$value + $shift}}]
}

proc row_text {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

proc sdc_slew {table key edge bound} {
  if {![dict exists $table $key $edge $bound]} {
    error "no $bound slew of $key $edge at the view's pin with the SDC's driver"
  }
  return [dict get $table $key $edge $bound]
}

if {$level eq "vsi_top"} {
  set binding [expr {$corner eq "fast" ? "early" : "late"}]
  set added [expr {$corner eq "fast" ? "late" : "early"}]
  set added_name ${name}_$added
  set lifts {check {} output {} tree {}}
  set arcs_report {}
  if {[catch {
    # Check arcs, rows over the data axis and columns over the clock axis
    set check_tables {}
    dict for {data_slew columns} [dict get $grid checks] {
      dict for {clock_slew point} $columns {
        dict for {key value} $point {
          if {![dict exists $checks $key]} {
            error "grid arc $key has no figure with the SDC's drivers"
          }
        }
      }
    }
    dict for {key sdc_value} $checks {
      lassign $key port clock role edge
      set matrix {}
      foreach data_slew $data_axis {
        set row {}
        foreach clock_slew $clock_axis {
          set point [dict get $grid checks $data_slew $clock_slew]
          if {![dict exists $point $key]} {
            error "arc $key missing from the grid at data $data_slew, clock $clock_slew"
          }
          lappend row [expr {[dict get $point $key] + $guard}]
        }
        lappend matrix $row
      }
      set data_slew [sdc_slew $view_drive $port $edge [expr {$role eq "setup" ? "slew_late" : "slew_early"}]]
      set clock_slew [sdc_slew $pin_arrival $clock rise [expr {$role eq "setup" ? "slew_early" : "slew_late"}]]
      set read [interpolate2 $data_axis $clock_axis $matrix $data_slew $clock_slew]
      set lift [expr {$sdc_value + $guard - $read}]
      if {$lift > 0} {
        set matrix [lmap row $matrix {shifted $row $lift}]
        dict lappend lifts check $lift
      }
      dict set check_tables $key $matrix
      lappend arcs_report [format "check %-18s %-5s %-5s %-4s sdc %9.5f at %.4f/%.4f table %9.5f lift %8.5f" \
        {*}$key [expr {$sdc_value + $guard}] $data_slew $clock_slew $read [expr {max($lift, 0)}]]
    }

    # Clock-to-output figures for each side, over the clock axis
    set output_figures {}
    set stated 0.0
    dict for {key sdc} $outputs {
      lassign $key port clock edge
      set figures {}
      foreach bound {late early} {
        set derate_value [dict get $derate $bound]
        set sign [expr {$bound eq "late" ? 1 : -1}]
        set values {}
        foreach clock_slew $clock_axis {
          set point [dict get $grid outputs $clock_slew]
          if {![dict exists $point $key $bound]} {
            error "no $bound arrival of $key at clock $clock_slew in the grid"
          }
          lappend values [expr {[dict get $point $key $bound] / $derate_value + $sign * $output_guard}]
        }
        set target [expr {[dict get $sdc $bound] / $derate_value + $sign * $output_guard}]
        set clock_slew [sdc_slew $pin_arrival $clock rise slew_$bound]
        set read [interpolate $clock_axis $values $clock_slew]
        set lift [expr {$sign * ($target - $read)}]
        if {$lift > 0} {
          set values [shifted $values [expr {$sign * $lift}]]
          dict lappend lifts output $lift
        }
        dict set figures $bound $values
        dict set figures ${bound}_sdc $target
        lappend arcs_report [format "delay %-18s %-5s %-4s %-5s sdc %9.5f at %.4f table %9.5f lift %8.5f" \
          {*}$key $bound $target $clock_slew $read [expr {max($lift, 0)}]]
      }

      # What a chip reading only the binding file gets wrong on the other side, in slack
      foreach at [concat $clock_axis sdc] {
        if {$at eq "sdc"} {
          set late [dict get $sdc late]
          set early [dict get $sdc early]
          set late_view [interpolate $clock_axis [dict get $figures late] [sdc_slew $pin_arrival $clock rise slew_late]]
          set early_view [interpolate $clock_axis [dict get $figures early] [sdc_slew $pin_arrival $clock rise slew_early]]
        } else {
          set index [lsearch -exact $clock_axis $at]
          set late [dict get $grid outputs $at $key late]
          set early [dict get $grid outputs $at $key early]
          set late_view [lindex [dict get $figures late] $index]
          set early_view [lindex [dict get $figures early] $index]
        }
        set off [expr {$binding eq "late" ? $late_view * [dict get $derate early] - $early
                                          : $late - $early_view * [dict get $derate late]}]
        set stated [expr {max($stated, $off)}]
      }
      dict set output_figures $key $figures
    }

    # Clock-tree figures over the clock axis
    set tree_tables {}
    dict for {key sdc_value} $tree {
      lassign $key clock type edge
      set bound [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
      set sign [expr {$bound eq "late" ? 1 : -1}]
      set values {}
      foreach clock_slew $clock_axis {
        lappend values [expr {[dict get $grid latencies $clock_slew $clock $edge $bound] + $sign * $guard}]
      }
      set clock_slew [sdc_slew $pin_arrival $clock $edge slew_$bound]
      set read [interpolate $clock_axis $values $clock_slew]
      set lift [expr {$sign * ($sdc_value - $read)}]
      if {$lift > 0} {
        set values [shifted $values [expr {$sign * $lift}]]
        dict lappend lifts tree $lift
      }
      dict set tree_tables $key $values
      lappend arcs_report [format "tree  %-18s %-19s %-4s sdc %9.5f at %.4f table %9.5f lift %8.5f" \
        {*}$key $sdc_value $clock_slew $read [expr {max($lift, 0)}]]
    }
  } message]} {
    puts "view FAIL: $message"
    exit 1
  }

  # The figure covers the whole clock axis, up to 0.35 ns edges, where the sides lie furthest apart.
  set spread_limit [setting VIEW_SPREAD_LIMIT 0.200]
  if {$stated > $spread_limit} {
    puts [format "view FAIL: the binding view alone reads the other side %.4f ns optimistic, over the %.3f ns limit" \
      $stated $spread_limit]
    exit 1
  }
  set stated [expr {ceil($stated * 1e4) / 1e4}]

  # Comments of the pair
  set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set stdcells [stdcell_liberty_file $corner_name]
  set library_comment "standard cells timed with [file tail $stdcells], revision [liberty_revision $stdcells]"
  set words {late latest early earliest}
  set comments [dict create]
  dict set comments $added "$added view of vsi_top, mode $mode, corner $corner: clock-to-output arcs hold the\
    [dict get $words $added] paths; $library_comment"
  dict set comments $binding [format "%s view of vsi_top, mode %s, corner %s: clock-to-output arcs hold the %s paths,\
    and the %s are up to %.4f ns %s; %s" $binding $mode $corner [dict get $words $binding] [dict get $words $added] \
    $stated [expr {$binding eq "late" ? "shorter" : "longer"}] $library_comment]

  # Both files from the writer's view
  set stream [open $out/raw/$name.lib]
  set lines [split [read $stream] \n]
  close $stream
  set files {late {} early {}}
  proc emit {args} {
    foreach side {late early} {
      dict lappend ::files $side {*}$args
    }
  }
  set pin ""
  set capacitance 0.0
  set commented 0
  set ranged 0
  set templated 0
  set counts {check 0 tree 0 delay 0}
  set unmatched {}
  set used {}
  for {set at 0} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {[regexp {^(\s*comment\s*:\s*)"";$} $line -> comment_head]} {
      foreach side {late early} {
        dict lappend files $side "$comment_head\"[dict get $comments $side]\";"
      }
      incr commented
      continue
    }
    if {[regexp {^(\s*area : [0-9.]+)\s*$} $line -> head]} {
      emit "$head;"
      continue
    }
    if {[regexp {^  lu_table_template\(template_1\) \{$} $line]} {
      emit $line
      while {[incr at] < [llength $lines]} {
        emit [lindex $lines $at]
        regexp {^\s*index_1\("([^"]*)"\);} [lindex $lines $at] -> load_axis
        if {[lindex $lines $at] eq "  \}"} {
          break
        }
      }
      set load_axis [string map {" " ""} $load_axis]
      emit "  lu_table_template(vsi_check) \{" "    variable_1 : constrained_pin_transition;" \
        "    variable_2 : related_pin_transition;" "    index_1(\"[join $data_axis {, }]\");" \
        "    index_2(\"[join $clock_axis {, }]\");" "  \}"
      emit "  lu_table_template(vsi_tree) \{" "    variable_1 : input_net_transition;" \
        "    index_1(\"[join $clock_axis {, }]\");" "  \}"
      emit "  lu_table_template(vsi_delay) \{" "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" "    index_1(\"[join $clock_axis {, }]\");" \
        "    index_2(\"[join [split $load_axis ,] {, }]\");" "  \}"
      incr templated
      continue
    }
    regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
    regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance
    if {[regexp {^(\s*)capacitance : [0-9.]+;} $line -> indent] && [dict exists $capacitance_ranges $pin]} {
      emit $line
      lassign [dict get $capacitance_ranges $pin] low high
      foreach edge {rise fall} {
        emit [format "%s%s_capacitance_range (%.5f, %.5f);" $indent $edge $low $high]
      }
      incr ranged
      continue
    }
    if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      emit $line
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
    set key ""
    foreach entry $group {
      regexp {^\s*related_pin : "([^"]+)";} $entry -> related
      regexp {^\s*timing_type : (\S+);} $entry -> type
    }
    switch -- $type {
      setup_rising - hold_rising {
        set role [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set kept {}
        foreach entry $group {
          if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $entry -> head edge]} {
            set key [list $pin $related $role $edge]
            if {![dict exists $check_tables $key]} {
              lappend unmatched "check $key"
              set key ""
            } else {
              dict set used $key 1
            }
            set entry "$head${edge}_constraint(vsi_check) \{"
          } elseif {[regexp {^(\s*)values\(} $entry -> head] && $key ne ""} {
            set entry "${head}values([join [lmap row [dict get $check_tables $key] {row_text $row}] {, }]);"
          }
          lappend kept $entry
        }
        emit {*}$kept
        dict incr counts check
      }
      min_clock_tree_path - max_clock_tree_path {
        set kept {}
        foreach entry $group {
          if {[regexp {^(\s*)cell_(rise|fall)\(scalar\) \{$} $entry -> head edge]} {
            set key [list $pin $type $edge]
            if {![dict exists $tree_tables $key]} {
              lappend unmatched "tree $key"
              set key ""
            } else {
              dict set used $key 1
            }
            set entry "${head}cell_$edge\(vsi_tree\) \{"
          } elseif {[regexp {^(\s*)values\(} $entry -> head] && $key ne ""} {
            set entry "${head}values([row_text [dict get $tree_tables $key]]);"
          }
          lappend kept $entry
        }
        emit {*}$kept
        dict incr counts tree
      }
      rising_edge {
        set load [expr {[dict get $loads $pin] + $capacitance}]
        set key [list $pin $related]
        foreach side {late early} {
          set kept {}
          set table ""
          foreach entry $group {
            if {[regexp {^(\s*)(cell|rise_transition|fall_transition)(_rise|_fall)?\(template_1\) \{$} $entry -> head kind edge]} {
              set table [expr {$kind eq "cell" ? "cell$edge" : $kind}]
              set entry "$head$table\(vsi_delay\) \{"
            } elseif {[regexp {^(\s*)index_1\("([^"]*)"\);} $entry -> head index]} {
              set index [split [string map {" " ""} $index] ,]
              set entry "${head}index_1(\"[join $clock_axis {, }]\");\n${head}index_2(\"[join $index {, }]\");"
            } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $entry -> head values]} {
              set values [split [string map {" " ""} $values] ,]
              set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
              if {![dict exists $output_figures [concat $key $edge]]} {
                lappend unmatched "delay $key $edge"
                lappend kept $entry
                continue
              }
              dict set used [concat $key $edge] 1
              set nominal [table_at [join $index ,] [join $values ,] $load]
              set rows {}
              set position -1
              foreach clock_slew $clock_axis {
                incr position
                if {[string match cell_* $table]} {
                  set target [lindex [dict get $output_figures [concat $key $edge] $side] $position]
                } else {
                  set target [dict get $grid outputs $clock_slew [list $pin slew $edge] $side]
                }
                lappend rows [row_text [shifted $values [expr {$target - $nominal}]]]
              }
              set entry "${head}values([join $rows {, }]);"
            }
            lappend kept $entry
          }
          dict lappend files $side {*}$kept
        }
        dict incr counts delay
      }
      default {
        lappend unmatched "$pin $related $type"
        emit {*}$group
      }
    }
  }

  foreach key [concat [dict keys $checks] [dict keys $tree]] {
    if {![dict exists $used $key]} {
      lappend unmatched "measured but not in the writer's view: $key"
    }
  }
  if {$templated != 1 || $commented != 1 || $ranged != [dict size $capacitance_ranges]} {
    puts "view FAIL: writer's view not as expected ($templated load templates, $commented library comments,\
      capacitance ranges for $ranged of [dict size $capacitance_ranges] inputs)"
    exit 1
  }
  if {[llength $unmatched]} {
    puts "view FAIL: [llength $unmatched] arcs without a counterpart: [join [lrange $unmatched 0 9] {; }]"
    exit 1
  }

  # Files
  set stream [open $out/$name.arcs w]
  puts $stream [join $arcs_report \n]
  close $stream
  foreach side [list $binding $added] file [list $name $added_name] {
    set text [join [dict get $files $side] \n]
    set stream [open $out/$file.lib w]
    puts -nonewline $stream $text
    close $stream
  }
  dict for {kind values} $lifts {
    puts [format "view %s: %d %s tables moved to the SDC drivers' figure, at most %.4f ns" $name [llength $values] $kind \
      [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]]
  }
  puts [format "view %s: the %s file alone reads the %s side up to %.4f ns optimistic, stated in its comment" \
    $name $binding $added $stated]
  puts "view $name: $input_ports inputs, [dict get $counts check] check groups and [dict get $counts delay] clock-to-output\
    arcs over data transitions ($data_axis) and clock transitions ($clock_axis), $unclocked_bounds bounded ends without\
    a check, guard $guard ns, derates [dict get $derate early]/[dict get $derate late], $library_comment,\
    written to $out/$name.lib ($binding) and $out/$added_name.lib ($added)"
  exit 0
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
