set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source scripts/stdcell_liberty.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set flat_out [setting FLAT_OUT build/flat]
set run_dir $flat_out/${mode}_$corner
set partitions [setting FLAT_PARTITIONS "u_chan0 u_chan1 u_chan2 u_chan3"]
set checks {setup max hold min}
set classes {
  top_input_to_partition partition_to_top top_to_partition partition_to_partition
  partition_to_output inside_partition top_only
}
set optional_classes {partition_to_partition}
file mkdir $run_dir
file delete -force $run_dir/figures.txt

# FAILURES
set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
  puts "FLAT FAIL: $message"
}

proc figure {line} {
  lappend ::figures $line
  puts $line
}

# Every session rewrites the table from the figure files present, so a mode and corner that
# has not run, or stopped before its figures, shows as such.
proc write_summary {} {
  set format "%-5s %-6s %-5s %-22s %9s %7s  %s"
  set table [list [format $format mode corner check class slack_ns failing "worst path, or why none"]]
  set notes {}
  set estimated 0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set file $::flat_out/${mode}_$corner/figures.txt
      if {![file exists $file]} {
        lappend table [format $format $mode $corner - - "not run" - "no figures from this session"]
        continue
      }
      set stream [open $file]
      foreach line [split [read $stream] \n] {
        if {[regexp {^flat \S+ \S+ (setup|hold) (\S+) (-?[0-9.]+) ns \((.*)\) (\d+) failing( estimate)?$} \
               $line -> check class slack where count estimate]} {
          lappend table [format $format $mode $corner $check $class \
                           "$slack[expr {$estimate ne {} ? {*} : {}}]" $count $where]
          incr estimated [expr {$estimate ne ""}]
        } elseif {[regexp {^flat \S+ \S+ (setup|hold) (\S+) (FAIL|none) (.*)$} $line -> check class word why]} {
          lappend table [format $format $mode $corner $check $class $word - $why]
        } elseif {[regexp {^flat \S+ \S+ (PASS|FAIL)(.*)$} $line -> verdict why]} {
          lappend table [format $format $mode $corner - verdict $verdict - [string trim $why " :"]]
        } elseif {[regexp {^flat \S+ \S+ inputs (.*)$} $line -> inputs]} {
          lappend notes "$mode $corner: $inputs"
        } elseif {[regexp {^flat \S+ \S+ liberty (.*)$} $line -> liberty]} {
          lappend notes "$mode $corner: liberty $liberty"
        } elseif {[regexp {^flat \S+ \S+ constraints (.*)$} $line -> constraints]} {
          lappend notes "$mode $corner: constraints $constraints"
        }
      }
      close $stream
    }
  }
  set stream [open $::flat_out/summary.txt w]
  puts $stream [join $table \n]
  if {$estimated} {
    puts $stream "\n* estimate on a netlist without parasitics (FLAT_NO_SPEF=1)"
  }
  puts $stream "\n[join $notes \n]"
  close $stream
}

proc finish {} {
  if {$::no_spef} {
    puts "FLAT ESTIMATE: no SPEF was read (FLAT_NO_SPEF=1); wires count as zero and clocks are ideal"
  }
  set verdict [expr {[llength $::failures] ? "FAIL: [join $::failures {; }]" : "PASS"}]
  figure "flat $::mode $::corner $verdict"
  set stream [open $::run_dir/figures.txt w]
  puts $stream [join $::figures \n]
  close $stream
  write_summary
  exit [expr {[llength $::failures] ? 1 : 0}]
}

if {$no_spef} {
  puts "FLAT ESTIMATE: FLAT_NO_SPEF=1, so no parasitics are read and clocks stay ideal."
  puts "FLAT ESTIMATE: these figures are an estimate for development, never a flat sign-off."
}

# CORNER
# The kit's fast standard cells are characterized at -40 C and its SRAMs at -55 C. Each is taken at
# its own temperature, as the levels' own runs do.
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $corner_names $corner] || $mode ni {func shift}} {
  fail "unknown mode $mode or corner $corner (func or shift, slow or fast)"
  finish
}
set corner_name [dict get $corner_names $corner]

# INPUTS
# The sign-off runs leave their netlist and parasitics in their own output folders. FLAT_SOURCE=flow
# takes the flow's results instead, whose SPEF has a single nominal RC for both corners and names
# antenna diodes that its netlist leaves out, so expect the annotation check to fail there.
set source [setting FLAT_SOURCE signoff]
set signoff_out [setting SIGNOFF_OUT build/signoff]
set variant [setting FLAT_VARIANT eco]
set channel_results build/vsi_channel/results/ihp-sg13g2/vsi_channel/$variant
set top_results build/vsi_top/results/ihp-sg13g2/vsi_top/$variant
switch $source {
  signoff {
    set channel_netlist $signoff_out/vsi_channel/layout/final.v
    set top_netlist $signoff_out/vsi_top/layout/final.v
    set channel_spef $signoff_out/vsi_channel/parasitics/$corner_name.spef
    set top_spef $signoff_out/vsi_top/parasitics/$corner_name.spef
  }
  flow {
    set channel_netlist $channel_results/6_final.v
    set top_netlist $top_results/6_final.v
    set channel_spef $channel_results/6_final.spef
    set top_spef $top_results/6_final.spef
  }
  synth {
    set channel_netlist build/vsi_channel/results/ihp-sg13g2/vsi_channel/base/1_2_yosys.v
    set top_netlist build/vsi_top/results/ihp-sg13g2/vsi_top/base/1_2_yosys.v
    set channel_spef ""
    set top_spef ""
  }
  default {
    fail "unknown FLAT_SOURCE $source (signoff, flow or synth)"
    finish
  }
}
set channel_netlist [setting CHANNEL_NETLIST $channel_netlist]
set top_netlist [setting TOP_NETLIST $top_netlist]
set channel_spef [setting CHANNEL_SPEF $channel_spef]
set top_spef [setting TOP_SPEF $top_spef]
if {$source eq "flow" && !$no_spef} {
  puts "FLAT NOTE: the flow's SPEF has one nominal RC, so the $corner corner keeps its own cells but not its RC."
}

set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {[catch {stdcell_liberty_file $corner_name} stdcells]} {
  fail $stdcells
  finish
}
set libraries [list $stdcells]
foreach sram {64x64 512x64 1024x64 256x32} {
  lappend libraries $srams/RM_IHPSG13_1P_${sram}_c2_bm_bist_[dict get $sram_corners $corner].lib
}
# FLAT_SDC names the top's hand-off SDC, whose budgets count from the register that the top's own
# timing chose. The project's SDC measures them again here, over every register of the flat design.
set sdc [setting FLAT_SDC constraints/vsi_top_$mode.sdc]
set inputs [concat $libraries [list $channel_netlist $top_netlist $sdc]]
if {!$no_spef} {
  lappend inputs $channel_spef $top_spef
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    fail "missing input [expr {$file eq {} ? {(no SPEF named for this source)} : $file}]"
  }
}
if {[llength $failures]} {
  finish
}
figure "flat $mode $corner inputs $channel_netlist, $top_netlist, SPEF [expr {$no_spef ? {none} : "$top_spef, $channel_spef"}]"

# A file that the tool can't read stops the run with its message.
proc read_input {command args} {
  if {[catch {$command {*}$args} message]} {
    fail "$command [lindex $args end]: $message"
    finish
  }
}

# LINK
foreach library $libraries {
  read_input read_liberty $library
  figure "flat $mode $corner liberty $library revision [liberty_revision $library]"
}
read_input read_verilog $channel_netlist
read_input read_verilog $top_netlist
if {[catch {link_design -no_black_boxes vsi_top} message] || ![sta::network_is_linked]} {
  fail "vsi_top did not link, since a module or cell is missing (see the warnings above)"
  finish
}

# A copy that is missing, or left as a leaf because its module was not read, times nothing inside.
set top [sta::top_instance]
foreach name $partitions {
  set instance [lindex [get_cells -quiet $name] 0]
  if {$instance eq ""} {
    fail "partition instance $name is not in $top_netlist"
  } elseif {[get_property $instance ref_name] ne "vsi_channel" || [$instance is_leaf]} {
    fail "partition instance $name is not linked to the module vsi_channel"
  }
}
if {[llength $failures]} {
  finish
}

# PARASITICS
# Every SPEF is read before the first timing update. A copy's SPEF read after one joins its half of
# each boundary net to the top's, but the top's driver keeps the delay it had without it.
proc flat_level {parent} {
  set children [$parent child_iterator]
  while {[$children has_next]} {
    set child [$children next]
    if {![$child is_leaf] && [get_full_name $child] ni $::partitions} {
      $children finish
      return 0
    }
  }
  $children finish
  return 1
}

# OpenROAD writes a flattened level with the hierarchy's slashes left in its names, which the reader
# would take for levels. Such a file is read from a copy whose divider is "|", as the sign-off does.
proc spef_to_read {file flat} {
  set stream [open $file]
  set divider /
  set slashed 0
  while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[regexp {^\*\d+\s+\S*[^\\\s]/} $line]} {
      set slashed 1
    }
  }
  if {!$flat || !$slashed || $divider ne "/"} {
    close $stream
    return $file
  }
  seek $stream 0
  file mkdir $::flat_out/spef/$::corner
  set copy $::flat_out/spef/$::corner/[file tail $file]
  set out [open $copy w]
  while {[gets $stream line] >= 0} {
    if {[string match {\*DIVIDER*} $line]} {
      puts $out "*DIVIDER |"
      break
    }
    puts $out $line
  }
  fcopy $stream $out
  close $stream
  close $out
  puts "FLAT parasitics: $file has slashes in its flat names, read as $copy with the divider |"
  return $copy
}

if {!$no_spef} {
  read_input read_spef [spef_to_read $top_spef [flat_level $top]]
  set channel_parasitics [spef_to_read $channel_spef [flat_level [lindex [get_cells [lindex $partitions 0]] 0]]]
  foreach name $partitions {
    read_input read_spef -path $name $channel_parasitics
  }

  # A driver with no net, or whose net reaches nothing (the tree builder's dummy loads, a buffer left
  # without fanout), is listed as unannotated though it has no wire. It is counted apart, and every
  # other listed driver fails the run.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set stream [open $run_dir/annotation.rpt w]
  puts $stream $annotation
  close $stream
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no count"
  } else {
    set block ""
    regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> block
    set listed [regexp -inline -all -line {^ (\S+)$} $block]
    set unloaded 0
    foreach {line name} $listed {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        continue
      }
      set loads 0
      set net [$pin net]
      if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
          set other [$pins next]
          incr loads [expr {[$other is_load] && ![$other is_hierarchical]}]
        }
        $pins finish
      }
      incr unloaded [expr {$loads == 0}]
    }
    if {[llength $listed] / 2 != $unannotated} {
      fail "report_parasitic_annotation lists [expr {[llength $listed] / 2}] of $unannotated unannotated drivers"
    }
    set unannotated [expr {$unannotated - $unloaded}]
    puts "FLAT parasitics: $unannotated unannotated, $partial partially annotated drivers,\
      $unloaded more drive no load (see $run_dir/annotation.rpt)"
    if {$unannotated > 0 || $partial > 0} {
      fail "$unannotated unannotated and $partial partially annotated drivers (see $run_dir/annotation.rpt)"
    }
  }
}

# PIN CLASSES
proc partition_of {pin} {
  set instance [$pin instance]
  if {[info exists ::partition_cache($instance)]} {
    return $::partition_cache($instance)
  }
  set level $instance
  while {[set parent [$level parent]] ne $::top && $parent ne "NULL"} {
    set level $parent
  }
  set name [get_full_name $level]
  set ::partition_cache($instance) [expr {$name in $::partitions ? $name : ""}]
  return $::partition_cache($instance)
}

set starts(top) {}
set ends(top) {}
foreach name $partitions {
  set starts($name) {}
  set ends($name) {}
}
foreach pin [all_registers -clock_pins] {
  set owner [partition_of $pin]
  lappend starts([expr {$owner eq "" ? "top" : $owner}]) $pin
}
foreach pin [all_registers -data_pins] {
  set owner [partition_of $pin]
  lappend ends([expr {$owner eq "" ? "top" : $owner}]) $pin
}
set register_count [llength $starts([lindex $partitions 0])]
foreach name [concat top $partitions] {
  puts "FLAT registers: $name [llength $starts($name)] clock pins, [llength $ends($name)] check pins"
  if {![llength $starts($name)] || ![llength $ends($name)]} {
    fail "$name holds no register"
  } elseif {$name ne "top" && [llength $starts($name)] != $register_count} {
    fail "$name holds [llength $starts($name)] registers, [lindex $partitions 0] $register_count"
  }
}
if {[llength $failures]} {
  finish
}
set partition_starts {}
set partition_ends {}
set partition_outputs {}
foreach name $partitions {
  lappend partition_starts {*}$starts($name)
  lappend partition_ends {*}$ends($name)
  lappend partition_outputs {*}[get_pins $name/* -filter "direction == output"]
}

# CONSTRAINTS
# The project's SDC measures its port budgets from the mean clock arrival once the tree is built, here
# over every register of the flat design, SRAM clock pins and the copies' registers included.
set ::clock_tree_built [expr {!$no_spef}]
figure "flat $mode $corner constraints $sdc"
read_input read_sdc $sdc
if {!$no_spef} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  puts "FLAT port budgets: [string map {, { from }} $chosen]"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set top_inputs [all_inputs -no_clocks]
set top_outputs [all_outputs]
set endpoint_count [expr {[llength [all_registers -data_pins]] + [llength $top_outputs]}]

# REPORTS
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 0 0 1 1 1 0 0
sta::set_report_path_digits 3

# OpenSTA frees the paths of one query at the next, so each worst path is read out and reported at once.
proc worst_path {side arguments {report ""}} {
  set path [lindex [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
                      -sort_by_slack] 0]
  if {$path eq ""} {
    return {}
  }
  if {$report ne ""} {
    sta::redirect_file_begin $report
    sta::report_path_ends [list $path]
    sta::redirect_file_end
  }
  return [list [get_property $path slack] \
            "[get_full_name [get_property $path endpoint]] from [get_full_name [get_property $path startpoint]]"]
}

proc failing_endpoints {side arguments} {
  set found {}
  foreach path [find_timing_paths {*}$arguments -path_delay $side -slack_max 0 -group_path_count $::endpoint_count \
                  -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $path slack] < 0} {
      dict set found [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [dict size $found]
}

# Each class is a list of -from/-through/-to argument sets; the worst of them is the class figure.
set class_queries [dict create]
dict set class_queries top_input_to_partition [list [list -from $top_inputs -to $partition_ends]]
dict set class_queries partition_to_top [list [list -from $partition_starts -to $ends(top)]]
dict set class_queries top_to_partition [list [list -from $starts(top) -to $partition_ends]]
dict set class_queries partition_to_partition \
  [list [list -from $partition_starts -through $partition_outputs -to $partition_ends]]
dict set class_queries partition_to_output [list [list -from $partition_starts -to $top_outputs]]
set inside {}
foreach name $partitions {
  lappend inside [list -from $starts($name) -to $ends($name)]
}
dict set class_queries inside_partition $inside
dict set class_queries top_only [list [list -from [concat $top_inputs $starts(top)] -to [concat $top_outputs $ends(top)]]]

foreach {check side} $checks {
  set worst_class ""
  foreach class $classes {
    set best {}
    set count 0
    foreach arguments [dict get $class_queries $class] {
      set found [worst_path $side $arguments $run_dir/${check}_$class.candidate]
      if {[llength $found] && (![llength $best] || [lindex $found 0] < [lindex $best 0])} {
        set best $found
        file rename -force $run_dir/${check}_$class.candidate $run_dir/${check}_$class.rpt
      }
      file delete $run_dir/${check}_$class.candidate
      incr count [failing_endpoints $side $arguments]
    }
    if {![llength $best]} {
      if {$class in $optional_classes} {
        figure "flat $mode $corner $check $class none (no such path in this netlist)"
      } else {
        fail "$check $class has no path"
        figure "flat $mode $corner $check $class FAIL no path"
      }
      continue
    }
    lassign $best slack where
    figure [format "flat %s %s %s %s %.3f ns (%s) %d failing%s" $mode $corner $check $class $slack $where $count \
      [expr {$no_spef ? " estimate" : ""}]]
    if {$slack < 0} {
      fail "$check $class slack [format %.3f $slack] ns, $count endpoints failing"
    }
    if {$worst_class eq "" || $slack < $worst_slack} {
      set worst_class $class
      set worst_slack $slack
    }
  }

  # A path that no class holds would go unjudged, so the overall worst must be one of them.
  set overall [worst_path $side {} $run_dir/${check}_all.rpt]
  if {![llength $overall]} {
    fail "$check found no path at all"
    continue
  }
  lassign $overall slack where
  figure [format "flat %s %s %s all %.3f ns (%s) %d failing%s" $mode $corner $check $slack $where \
    [failing_endpoints $side {}] [expr {$no_spef ? " estimate" : ""}]]
  if {$worst_class eq "" || $slack < $worst_slack - 1e-6} {
    fail "$check worst path $where ([format %.3f $slack] ns) lies in no class"
  }
}

# A path from a copy back into the same copy through the top is counted as inside the partition.
foreach name $partitions {
  set through [worst_path max [list -from $starts($name) -through [get_pins $name/* -filter "direction == output"] \
                                 -to $ends($name)]]
  if {[llength $through]} {
    puts "FLAT NOTE: $name reaches itself through the top ([lindex $through 1]), so inside_partition includes it"
  }
}

finish
