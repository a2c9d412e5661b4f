set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
cd $root
source scripts/flat_block.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [file normalize [setting TIMING_MODEL_OUT build/timing_model]]
set views [file normalize [setting TIMING_MODEL_VIEWS build/handoff/vsi_top]]
set view_file [setting TIMING_MODEL_VIEW_FILE {vsi_top_%1$s_%2$s.lib}]
set abstract [file normalize [setting TIMING_MODEL_LEF $views/vsi_top.lef]]
set sdc_dir [file normalize [setting TIMING_MODEL_SDC build/handoff/vsi_top]]
set modes [setting TIMING_MODEL_MODES "func shift"]
set corners [setting TIMING_MODEL_CORNERS "slow typ fast"]
set side [setting TIMING_MODEL_SIDE ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
file mkdir $out

# ONE SIDE OF ONE MODE AND CORNER
# A session times either the flat routed block or the view, with the same SDC, and writes one line per
# figure: port NAME DIRECTION, slack PORT CLASS CHECK NS|none, latency CLOCK EDGE MIN|MAX NS, and done.
if {$side ne ""} {
  set mode $::env(TIMING_MODEL_MODE)
  set corner $::env(TIMING_MODEL_CORNER)
  set figures [open $out/${mode}_${corner}_$side.txt w]
  proc figure {args} {
    puts $::figures [join $args " "]
  }
  proc stop {message} {
    figure stop $message
    close $::figures
    exit 1
  }

  # Budgets count from the clock at the pin on both sides, since the view has no register to refer to.
  set sdc $sdc_dir/vsi_top_$mode.sdc
  if {![file readable $sdc]} {
    stop "cannot read $sdc"
  }
  port_clock_sdc $sdc $out/${mode}_${corner}_$side.sdc

  if {$side eq "block"} {
    if {[catch {read_flat_block $corner} message]} {
      stop $message
    }
  } else {
    set library $views/[format $view_file $mode $corner]
    foreach file [list $library $abstract] {
      if {![file readable $file]} {
        stop "cannot read $file"
      }
    }
    set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    read_stdcell_liberty $suffix
    read_lef $platform/lef/sg13g2_tech.lef
    if {[catch {read_lef $abstract} message] || [catch {read_liberty $library} message]} {
      stop "view not read: $message"
    }
    set master [[ord::get_db] findMaster vsi_top]
    set cell [sta::find_liberty_cell vsi_top]
    if {$master eq "NULL" || $cell eq "" || $cell eq "NULL"} {
      stop "no vsi_top in $abstract or $library"
    }

    # One-instance wrapper with the view's own ports
    set buses {}
    set directions {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      dict set directions $name [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
      } else {
        dict set buses $name {}
      }
    }
    set declarations {}
    set connections {}
    dict for {base indices} $buses {
      set range ""
      set direction [dict get $directions [expr {$indices eq "" ? $base : "$base\[[lindex $indices 0]\]"}]]
      if {$indices ne ""} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
      }
      lappend declarations "  $direction $range$base;"
      lappend connections "    .$base\($base\)"
    }
    set wrapper $out/${mode}_${corner}_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module vsi_top_view ([join [dict keys $buses] {, }]);"
    puts $stream [join $declarations \n]
    puts $stream "  vsi_top u_top (\n[join $connections ,\n]\n  );"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design vsi_top_view

    # A LEF pin without a Liberty port would be timed as a wire, so it stops here.
    set unmatched {}
    foreach term [[ord::get_db_block] getBTerms] {
      set pin [get_pins -quiet u_top/[$term getName]]
      if {$pin eq "" || [$pin liberty_port] eq "NULL"} {
        lappend unmatched [$term getName]
      }
    }
    if {[llength $unmatched] > 0} {
      stop "[llength $unmatched] pins of $abstract without a port in $library: [join $unmatched { }]"
    }
  }

  set ::clock_tree_built 1
  if {[catch {read_sdc $out/${mode}_${corner}_$side.sdc} message]} {
    stop "SDC not read: $message"
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1

  # PORTS
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    figure port $name $direction
    if {[dict exists $clock_ports $name]} {
      continue
    }
    # Each edge and clock apart, so that one arc of a port cannot hide behind another
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000000 \
                       -endpoint_path_count 1]
          set far endpoint
        } else {
          set paths [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1000 \
                       -endpoint_path_count 1000]
          set far startpoint
        }
        set worst {}
        foreach path $paths {
          set class [expr {$direction eq "input" ? "input" : "output"}]
          if {[$path is_path_delay]} {
            set class bounded
          } elseif {[[get_property $path $far] is_top_level_port]} {
            if {$direction ne "input"} {
              continue
            }
            set class through
          }
          set clock [expr {$direction eq "input" ? [$path target_clk] : [get_property $path startpoint_clock]}]
          set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]

          # A bound that case analysis ends on a pin without a check has no arc to compare with.
          if {$class eq "bounded" && $clock eq "none" && ![$path is_check]} {
            figure unchecked $name $edge [get_full_name [get_property $path endpoint]]
            continue
          }
          set slack [get_property $path slack]
          set key [list $class $clock]
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
        }
        dict for {key slack} $worst {
          lassign $key class clock
          figure slack $name $class $check $edge $clock [format %.4f $slack]
        }
      }
    }
  }

  # CLOCK LATENCY
  # The block side reads every register, the partitions' included. The view side reads the view's
  # clock-tree-path figures as internal latency.
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\\n" $text -> low high]} {
        figure fail "no $edge latency of [get_name $clock]"
        continue
      }
      figure latency [get_name $clock] $edge min $low
      figure latency [get_name $clock] $edge max $high
    }
  }
  figure done
  close $figures
  exit 0
}

# ALL MODES AND CORNERS
# No port may read more slack in the view than in the block by over 5 ps, nor less by over the corner's
# bar, and the view's clock-tree figures must bracket the block's register latencies within 50 ps.
set optimism 0.005
set pessimism {slow 0.30 typ 0.30 fast 0.15}
set bracket 0.050
set failures {}
set table {}
set worst_optimism -1e9
set worst_optimism_at ""
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 30} {
    puts "timing_model FAIL: $message"
  }
}

# A view whose outputs spread beyond the derates says so in its comment: its clock-to-output arcs hold
# the latest paths (slow, typ) or the earliest (fast), and the other side is off by up to the figure given.
proc declared_spread {file} {
  if {![file readable $file]} {
    return 0.0
  }
  set stream [open $file]
  set head [read $stream 2000]
  close $stream
  if {[regexp {comment\s*:\s*"[^"]*clock-to-output arcs hold the \w+ paths, and the \w+ are up to ([0-9.]+) ns} $head -> spread]} {
    return $spread
  }
  return 0.0
}

proc read_figures {file} {
  set figures {ports {} slack {} latency {} unchecked {} fail {} stop {}}
  if {![file exists $file]} {
    dict lappend figures stop "no figures in $file"
    return $figures
  }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      port {dict set figures ports [lindex $words 1] [lindex $words 2]}
      slack {dict set figures slack [lrange $words 1 5] [lindex $words 6]}
      latency {dict set figures latency [lrange $words 1 3] [lindex $words 4]}
      unchecked {dict lappend figures unchecked [lrange $words 1 end]}
      fail {dict lappend figures fail [join [lrange $words 1 end]]}
      stop {dict lappend figures stop [join [lrange $words 1 end]]}
      done {dict set figures done 1}
      "" {}
      default {dict lappend figures fail "unparsed line: $line"}
    }
  }
  close $stream
  if {![dict exists $figures done] && [llength [dict get $figures stop]] == 0} {
    dict lappend figures stop "the session ended early, see [file rootname $file].log"
  }
  return $figures
}

proc run_side {mode corner side} {
  set ::env(TIMING_MODEL_SIDE) $side
  set ::env(TIMING_MODEL_MODE) $mode
  set ::env(TIMING_MODEL_CORNER) $corner
  file delete -force $::out/${mode}_${corner}_$side.txt
  set tool [expr {$side eq "block" ? "sta" : "openroad"}]
  set threads [expr {$side eq "block" ? 2 : 1}]
  set command "$tool -no_init -no_splash -threads $threads -exit $::script > $::out/${mode}_${corner}_$side.log 2>&1"
  return [open [list | sh -c $command] r]
}

# The block and view sessions of every mode and corner run side by side.
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    foreach side {block view} {
      dict set sessions [list $mode $corner $side] [run_side $mode $corner $side]
    }
  }
}
set start [clock seconds]
dict for {key channel} $sessions {
  catch {close $channel}
}
puts "timing_model sessions: [dict size $sessions] in [expr {[clock seconds] - $start}] s"

foreach mode $modes {
  foreach corner $corners {
    set block [read_figures $out/${mode}_${corner}_block.txt]
    set view [read_figures $out/${mode}_${corner}_view.txt]
    set stopped 0
    foreach name {block view} {
      foreach message [concat [dict get [set $name] stop] [dict get [set $name] fail]] {
        fail "$mode $corner $name: $message"
      }
      incr stopped [llength [dict get [set $name] stop]]
    }
    if {$stopped} {
      lappend table [format "%-5s %-5s %s" $mode $corner "not compared, a session stopped"]
      continue
    }
    set bar [dict get $pessimism $corner]
    set declared [declared_spread $views/[format $view_file $mode $corner]]
    set off_side [expr {$corner eq "fast" ? "setup" : "hold"}]
    set off_side_worst -1e9
    set off_side_at ""

    # Ports on one side only
    dict for {port direction} [dict get $block ports] {
      if {![dict exists $view ports $port]} {
        fail "$mode $corner: port $port missing from the view"
      } elseif {[dict get $view ports $port] ne $direction} {
        fail "$mode $corner: port $port is $direction in the block, [dict get $view ports $port] in the view"
      }
    }
    dict for {port direction} [dict get $view ports] {
      if {![dict exists $block ports $port]} {
        fail "$mode $corner: port $port missing from the block"
      }
    }

    # Each port against the bars, and the extremes of each class
    set classes {}
    set stream [open $out/${mode}_${corner}_ports.txt w]
    dict for {key view_slack} [dict get $view slack] {
      if {![dict exists $block slack $key]} {
        fail "$mode $corner: [join $key] has a slack of $view_slack in the view and none in the block"
      }
    }
    dict for {key block_slack} [dict get $block slack] {
      lassign $key port class check edge clock
      if {![dict exists $view slack $key]} {
        fail "$mode $corner: [join $key] has a slack of $block_slack in the block and none in the view"
        continue
      }
      set view_slack [dict get $view slack $key]
      set difference [expr {$view_slack - $block_slack}]
      puts $stream [format "%-18s %-8s %-5s %-4s %-5s %9.4f %9.4f %8.4f" {*}$key $block_slack $view_slack $difference]
      if {$class eq "output" && $check eq $off_side && $declared > 0} {
        if {$difference > $off_side_worst} {
          set off_side_worst $difference
          set off_side_at [join $key]
        }
        if {$difference > $declared + $optimism} {
          fail [format "%s %s: %s view %.4f ns optimistic, beyond the view's stated %.4f (block %.4f, view %.4f)" \
                  $mode $corner [join $key] $difference $declared $block_slack $view_slack]
        }
      } elseif {$difference > $optimism} {
        fail [format "%s %s: %s view %.4f ns optimistic (block %.4f, view %.4f)" \
                $mode $corner [join $key] $difference $block_slack $view_slack]
      }
      if {$difference < -$bar} {
        fail [format "%s %s: %s view %.4f ns pessimistic, over %.2f (block %.4f, view %.4f)" \
                $mode $corner [join $key] [expr {-$difference}] $bar $block_slack $view_slack]
      }
      if {$difference > $worst_optimism && !($class eq "output" && $check eq $off_side && $declared > 0)} {
        set worst_optimism $difference
        set worst_optimism_at "$mode $corner [join $key]"
      }
      set group "$class $check"
      if {![dict exists $classes $group]} {
        dict set classes $group [list $block_slack $view_slack $difference $port $difference $port 0]
      }
      lassign [dict get $classes $group] block_worst view_worst high high_port low low_port count
      if {$difference > $high} {
        set high $difference
        set high_port $port
      }
      if {$difference < $low} {
        set low $difference
        set low_port $port
      }
      dict set classes $group [list [expr {min($block_worst, $block_slack)}] [expr {min($view_worst, $view_slack)}] \
                                 $high $high_port $low $low_port [incr count]]
    }
    close $stream
    if {$declared > 0} {
      lappend table [format "%-5s %-5s %s" $mode $corner [format "output %s read at most %.4f ns optimistic (%s), within the\
        view's stated spread of %.4f ns" $off_side $off_side_worst $off_side_at $declared]]
    }
    if {[llength [dict get $block unchecked]]} {
      set ends [lsort -unique [lmap entry [dict get $block unchecked] {lindex $entry 2}]]
      lappend table [format "%-5s %-5s %s" $mode $corner "[llength [dict get $block unchecked]] bounded paths end on\
        [llength $ends] pins without a check (case analysis), not compared: [join $ends {, }]"]
    }
    dict for {group entry} $classes {
      lassign $entry block_worst view_worst high high_port low low_port count
      lappend table [format "%-5s %-5s %-8s %-6s %4d %9.3f %9.3f %8.3f %-16s %8.3f %s" $mode $corner \
        {*}$group $count $block_worst $view_worst $high $high_port $low $low_port]
    }

    # Clock-tree figures around the register latencies
    dict for {key block_latency} [dict get $block latency] {
      lassign $key clock edge bound
      if {![dict exists $view latency $key]} {
        fail "$mode $corner: no $edge $bound latency of $clock in the view"
        continue
      }
      set view_latency [dict get $view latency $key]
      set outside [expr {$bound eq "min" ? $block_latency - $view_latency : $view_latency - $block_latency}]
      lappend table [format "%-5s %-5s %-8s %-6s %4s %9.3f %9.3f %8.3f %s" $mode $corner $clock "$edge" $bound \
        $block_latency $view_latency [expr {$view_latency - $block_latency}] \
        [expr {$outside < 0 ? "short of the registers" : ""}]]
      if {$outside < 0 || $outside > $bracket} {
        fail [format "%s %s: %s %s %s latency %.3f ns in the view, %.3f in the block, not within %.3f outside it" \
                $mode $corner $clock $edge $bound $view_latency $block_latency $bracket]
      }
    }
  }
}

# SUMMARY
set header [format "%-5s %-5s %-8s %-6s %4s %9s %9s %8s %-16s %8s %s" mode corner class check n block_ns view_ns \
              high at low at]
set stream [open $out/summary.txt w]
puts $stream $header
puts $stream [join $table \n]
foreach message $failures {
  puts $stream "FAIL: $message"
}
close $stream
puts $header
foreach line $table {
  puts $line
}
set verdict [format "timing_model: most optimistic port %.4f ns (%s)" $worst_optimism $worst_optimism_at]
if {[llength $failures] > 0} {
  puts "$verdict, FAIL ([llength $failures] problems, listed in $out/summary.txt)"
  exit 1
}
puts "$verdict, PASS"
exit 0
