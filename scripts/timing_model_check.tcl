set root [file normalize [file join [file dirname [info script]] ..]]
set script [file normalize [info script]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out [file normalize [setting TIMING_MODEL_OUT build/timing_model]]
set results [file normalize [setting TIMING_MODEL_RESULTS build/vsi_top/results/ihp-sg13g2/vsi_top/eco]]
set views [file normalize [setting TIMING_MODEL_VIEWS build/vsi_top/views/eco]]
set channel_views [file normalize [setting TIMING_MODEL_CHANNEL_VIEWS build/vsi_channel/views/eco]]
set modes [setting TIMING_MODEL_MODES "func shift"]
set corners [setting TIMING_MODEL_CORNERS "slow fast"]
set side [setting TIMING_MODEL_SIDE ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set srams [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out

# ONE SIDE OF ONE MODE AND CORNER
# A session times either the routed block or the view and writes one line per figure:
# port NAME DIRECTION, slack PORT CLASS CHECK NS|none, latency CLOCK MIN|MAX NS, from the block
# reference CLOCK EARLY_NS LATE_NS, and done at the end.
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

  # LIBRARIES OF ONE CORNER
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib

  if {$side eq "block"} {
    foreach file [list $results/6_final.odb $results/6_final.spef $channel_views/vsi_channel_$corner.lib] {
      if {![file readable $file]} {
        stop "cannot read $file"
      }
    }
    foreach size {512x64 256x32} {
      read_liberty $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
    }
    read_liberty $channel_views/vsi_channel_$corner.lib
    read_db $results/6_final.odb
    read_spef $results/6_final.spef
    set ::clock_tree_built 1
    read_sdc constraints/vsi_top_$mode.sdc
    set_propagated_clock [all_clocks]

    # The budgets count from the register that the SDC picked. Setup analysis takes its late arrival
    # and hold analysis its early one, for input and output budgets alike, so both go to the view.
    sta::worst_slack_cmd max
    foreach name [array names ::clock_arrival::chosen] {
      set clock [lindex [split $name ,] 0]
      set vertex [lindex [$::clock_arrival::chosen($name) vertices] 0]
      set arrivals {}
      foreach bound {min max} {
        dict for {key seconds} [::clock_arrival::edges $vertex rise $bound] {
          if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
            lappend arrivals [format %.4f [expr {$seconds * 1e9}]]
          }
        }
      }
      if {[llength $arrivals] != 2} {
        stop "no arrival at the reference register of $clock"
      }
      figure reference $clock {*}$arrivals
    }
    set terms [[ord::get_db_block] getBTerms]
  } else {
    set library $views/vsi_top_$corner.lib
    set abstract $views/vsi_top.lef
    foreach file [list $library $abstract] {
      if {![file readable $file]} {
        stop "cannot read $file"
      }
    }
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

    # A LEF pin without a Liberty port crashes the register search in read_sdc, so it stops here.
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

    # BUDGETS FROM THE BLOCK'S REFERENCE
    # The view has no registers of its own, so a budget is counted from the arrival at the register
    # that the block's SDC picked, as the block session measured it. Slack differences then come from
    # the arcs alone, and the view's insertion delay is compared on its own.
    set ::reference [setting TIMING_MODEL_REFERENCE ""]
    if {$::reference eq ""} {
      stop "no reference arrival from the block session"
    }
    proc shift_budget {command sign args} {
      set at [lsearch -exact $args -reference_pin]
      if {$at >= 0} {
        set args [lreplace $args $at [expr {$at + 1}]]
      }
      set at [lsearch -exact $args -clock]
      if {$at >= 0} {
        set clock [lindex $args [expr {$at + 1}]]
        if {![dict exists $::reference $clock]} {
          stop "no reference arrival for $clock"
        }
        lassign [dict get $::reference $clock] early late
        set arrival [expr {"-min" in $args ? $early : $late}]
        lset args end-1 [expr {[lindex $args end-1] + $sign * $arrival}]
      }
      $command {*}$args
    }
    rename set_input_delay sdc_set_input_delay
    rename set_output_delay sdc_set_output_delay
    proc set_input_delay {args} {
      shift_budget sdc_set_input_delay 1 {*}$args
    }
    proc set_output_delay {args} {
      shift_budget sdc_set_output_delay -1 {*}$args
    }
    set ::clock_tree_built 1
    read_sdc constraints/vsi_top_$mode.sdc
    rename set_input_delay {}
    rename set_output_delay {}
    rename sdc_set_input_delay set_input_delay
    rename sdc_set_output_delay set_output_delay
    set_propagated_clock [all_clocks]
    set terms [[ord::get_db_block] getBTerms]
  }

  # PORTS
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }
  foreach term $terms {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set direction [string tolower [$term getIoType]]
    figure port $name $direction
    if {[dict exists $clock_ports $name]} {
      continue
    }
    set port [get_ports $name]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay]
        set far endpoint
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay]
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
        set slack [get_property $path slack]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
          dict set worst $class $slack
        }
      }
      foreach class [expr {$direction eq "input" ? {input through bounded} : {output bounded}}] {
        set value [expr {[dict exists $worst $class] ? [format %.4f [dict get $worst $class]] : "none"}]
        figure slack $name $class $check $value
      }
    }
  }

  # CLOCK LATENCY
  # report_clock_latency adds the internal latency of a macro or model, the partitions' on the block
  # side and the whole tree on the view side.
  foreach clock [all_clocks] {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n} $text -> low high]} {
      figure fail "no latency of [get_name $clock]"
      continue
    }
    figure latency [get_name $clock] min $low
    figure latency [get_name $clock] max $high
  }
  figure done
  close $figures
  exit 0
}

# ALL MODES AND CORNERS
# Each side runs in its own session, the block first because the view's budgets need its reference.
set failures {}
set largest 0.0
set largest_at ""
set table {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "timing_model FAIL: $message"
  }
}

proc read_figures {file} {
  set figures {ports {} slack {} latency {} reference {} fail {} stop {}}
  if {![file exists $file]} {
    dict lappend figures stop "no figures in $file"
    return $figures
  }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      port {dict set figures ports [lindex $words 1] [lindex $words 2]}
      slack {dict set figures slack [lrange $words 1 3] [lindex $words 4]}
      latency {dict set figures latency [lrange $words 1 2] [lindex $words 3]}
      reference {dict set figures reference [lindex $words 1] [lrange $words 2 3]}
      fail {dict lappend figures fail [join [lrange $words 1 end]]}
      stop {dict lappend figures stop [join [lrange $words 1 end]]}
      done {dict set figures done 1}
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
  set start [clock seconds]
  set status [catch {exec openroad -no_init -no_splash -threads 4 -exit $::script >& $::out/${mode}_${corner}_$side.log}]
  puts "timing_model $mode $corner $side session: [expr {[clock seconds] - $start}] s[expr {$status ? ", exit with error" : ""}]"
  return [read_figures $::out/${mode}_${corner}_$side.txt]
}

foreach mode $modes {
  foreach corner $corners {
    set block [run_side $mode $corner block]
    set ::env(TIMING_MODEL_REFERENCE) [dict get $block reference]
    set view [run_side $mode $corner view]
    unset ::env(TIMING_MODEL_REFERENCE)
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

    # Worst slack and largest difference of each class
    set classes {}
    dict for {key block_slack} [dict get $block slack] {
      lassign $key port class check
      set view_slack none
      if {[dict exists $view slack $key]} {
        set view_slack [dict get $view slack $key]
      }
      if {($block_slack eq "none") != ($view_slack eq "none")} {
        fail "$mode $corner: $port $class $check slack is $block_slack in the block, $view_slack in the view"
        continue
      }
      if {$block_slack eq "none"} {
        continue
      }
      set group "$class $check"
      set difference [expr {$view_slack - $block_slack}]
      if {![dict exists $classes $group]} {
        dict set classes $group [list $block_slack $view_slack 0.0 "" 0]
      }
      lassign [dict get $classes $group] block_worst view_worst worst_difference worst_port count
      set block_worst [expr {min($block_worst, $block_slack)}]
      set view_worst [expr {min($view_worst, $view_slack)}]
      if {abs($difference) >= abs($worst_difference)} {
        set worst_difference $difference
        set worst_port $port
      }
      dict set classes $group [list $block_worst $view_worst $worst_difference $worst_port [incr count]]
    }
    dict for {key block_latency} [dict get $block latency] {
      lassign $key clock bound
      if {![dict exists $view latency $key]} {
        fail "$mode $corner: no $bound latency of $clock in the view"
        continue
      }
      set view_latency [dict get $view latency $key]
      lappend table [format "%-5s %-5s %-15s %-14s %9.3f %9.3f %8.3f  %s" $mode $corner clock \
        "$bound latency" $block_latency $view_latency [expr {$view_latency - $block_latency}] $clock]
      if {abs($view_latency - $block_latency) > abs($largest)} {
        set largest [expr {$view_latency - $block_latency}]
        set largest_at "$mode $corner $clock $bound latency"
      }
    }
    dict for {group entry} $classes {
      lassign $entry block_worst view_worst difference port count
      lappend table [format "%-5s %-5s %-15s %-14s %9.3f %9.3f %8.3f  %s (%d ports)" $mode $corner \
        [lindex $group 0] [lindex $group 1] $block_worst $view_worst $difference $port $count]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_at "$mode $corner $group at $port"
      }
    }
  }
}

# SUMMARY
set header [format "%-5s %-5s %-15s %-14s %9s %9s %8s  %s" mode corner class check block_ns view_ns diff_ns "largest at"]
set stream [open $out/summary.txt w]
puts $stream $header
puts $stream [join $table \n]
foreach message $failures {
  puts $stream "FAIL: $message"
}
close $stream
puts $header
puts [join $table \n]
set verdict [format "timing_model: largest difference %.3f ns" [expr {abs($largest)}]]
if {$largest_at ne ""} {
  append verdict " ($largest_at)"
}
if {[llength $failures] > 0} {
  puts "$verdict, FAIL (problems [llength $failures], listed in $out/summary.txt)"
  exit 1
}
puts $verdict
exit 0
