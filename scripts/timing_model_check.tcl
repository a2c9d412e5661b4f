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

set out_name [setting TIMING_MODEL_OUT build/timing_model]
set out [file normalize $out_name]
set views [file normalize [setting TIMING_MODEL_VIEWS build/handoff/vsi_top]]
set abstract [file normalize [setting TIMING_MODEL_LEF $views/vsi_top.lef]]
set sdc_dir [file normalize [setting TIMING_MODEL_SDC build/handoff/vsi_top]]
set modes [setting TIMING_MODEL_MODES "func shift"]
set corners [setting TIMING_MODEL_CORNERS "slow typ fast"]
set reads [setting TIMING_MODEL_READS "pair swapped single"]
set side [setting TIMING_MODEL_SIDE ""]
set data_transitions [setting VIEW_DATA_TRANSITIONS ""]
set clock_transitions [setting VIEW_CLOCK_TRANSITIONS ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
file mkdir $out

# VIEW FILES
# Each mode and corner has two views. The file named after the mode and corner alone holds the binding
# side of the clock-to-output arcs (the latest paths at slow and typ, the earliest at fast), and the file
# with the _early or _late suffix holds the other side.
proc view_files {mode corner} {
  set base $::views/vsi_top_${mode}_$corner
  if {$corner eq "fast"} {
    return [dict create early $base.lib late ${base}_late.lib single $base.lib]
  }
  return [dict create early ${base}_early.lib late $base.lib single $base.lib]
}

# ONE SESSION
# A session times the flat routed block, or one read of the view, at three points with the same SDC:
#   b1   data inputs at the fastest edge of VIEW_DATA_TRANSITIONS, clocks at the slowest of
#        VIEW_CLOCK_TRANSITIONS (the hold case)
#   b2   data inputs at the slowest edge, clocks at the fastest (the setup case)
#   sdc  the SDC's own driving cells
# It writes one line per figure: port NAME DIRECTION, slack POINT PORT CLASS CHECK EDGE CLOCK NS,
# latency POINT CLOCK EDGE MIN|MAX NS, unchecked POINT PORT EDGE PIN, and done.
if {$side ne ""} {
  set mode $::env(TIMING_MODEL_MODE)
  set corner $::env(TIMING_MODEL_CORNER)
  set name ${mode}_${corner}_$side
  set figures [open $out/$name.txt w]
  proc figure {args} {
    puts $::figures [join $args " "]
  }
  proc stop {message} {
    figure stop $message
    close $::figures
    exit 1
  }
  if {[llength $data_transitions] < 2 || [llength $clock_transitions] < 2} {
    stop "VIEW_DATA_TRANSITIONS and VIEW_CLOCK_TRANSITIONS must each name at least two transitions"
  }

  # Budgets count from the clock at the pin on both sides, since the view has no register to refer to.
  set sdc $sdc_dir/vsi_top_$mode.sdc
  if {![file readable $sdc]} {
    stop "cannot read $sdc"
  }
  port_clock_sdc $sdc $out/$name.sdc

  # A driving cell outlasts any later set_input_transition, and set_drive 0 does not remove it, so the
  # boundaries are timed from a copy without the driving cells, which come last for the SDC point.
  set stream [open $out/$name.sdc]
  set lines [split [read $stream] \n]
  close $stream
  set driving_cells [lsearch -all -inline -regexp $lines {^set_driving_cell }]
  if {[llength $driving_cells] == 0} {
    stop "no set_driving_cell in $sdc"
  }
  set stream [open $out/$name.boundary.sdc w]
  puts $stream [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
  close $stream
  set stream [open $out/$name.drivers.sdc w]
  puts $stream [join $driving_cells \n]
  close $stream

  if {$side eq "block"} {
    if {[catch {read_flat_block $corner} message]} {
      stop $message
    }
  } else {
    set files [view_files $mode $corner]
    switch -- $side {
      pair {
        set libraries [list -min [dict get $files early] -max [dict get $files late]]
      }
      swapped {
        set libraries [list -max [dict get $files late] -min [dict get $files early]]
      }
      single {
        set libraries [list {} [dict get $files single]]
      }
      default {
        stop "unknown read $side"
      }
    }
    foreach file [concat [dict values $libraries] [list $abstract]] {
      if {$file ne "" && ![file readable $file]} {
        stop "cannot read $file"
      }
    }
    read_stdcell_liberty [dict get $corner_names $corner]
    read_lef $platform/lef/sg13g2_tech.lef
    if {[catch {read_lef $abstract} message]} {
      stop "abstract not read: $message"
    }
    foreach {bound library} $libraries {
      if {[catch {read_liberty {*}$bound $library} message]} {
        stop "view not read: $message"
      }
      puts "view $library read [expr {$bound eq "" ? "for both bounds" : "as $bound"}]"
    }
    set master [[ord::get_db] findMaster vsi_top]
    set cell [sta::find_liberty_cell vsi_top]
    if {$master eq "NULL" || $cell eq "" || $cell eq "NULL"} {
      stop "no vsi_top in $abstract or [join [dict values $libraries]]"
    }

    # One-instance wrapper with the view's own ports
    set buses {}
    set directions {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_name [$mterm getName]
      dict set directions $pin_name [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[(\d+)\]$} $pin_name -> base index]} {
        dict lappend buses $base $index
      } else {
        dict set buses $pin_name {}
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
    set wrapper $out/${name}_wrapper.v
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
      stop "[llength $unmatched] pins of $abstract without a Liberty port: [join $unmatched { }]"
    }
  }

  set ::clock_tree_built 1
  if {[catch {read_sdc $out/$name.boundary.sdc} message]} {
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
  set data_ports {}
  set ports [concat [all_inputs] [all_outputs]]
  foreach port $ports {
    set port_name [get_full_name $port]
    figure port $port_name [get_property $port direction]
    if {![dict exists $clock_ports $port_name] && [get_property $port direction] eq "input"} {
      lappend data_ports $port
    }
  }
  set clock_port_objects [get_ports [dict keys $clock_ports]]

  proc measure {point} {
    foreach port $::ports {
      set port_name [get_full_name $port]
      set direction [get_property $port direction]
      if {[dict exists $::clock_ports $port_name]} {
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
              figure unchecked $point $port_name $edge [get_full_name [get_property $path endpoint]]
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
            figure slack $point $port_name $class $check $edge $clock [format %.5f $slack]
          }
        }
      }
    }

    # The block side reads every register, the partitions' included. The view side reads the view's
    # clock-tree-path figures as internal latency.
    foreach clock [all_clocks] {
      sta::redirect_string_begin
      report_clock_latency -clock $clock -include_internal_latency -digits 5
      set text [sta::redirect_string_end]
      foreach edge {rise fall} {
        if {![regexp "$edge -> $edge.*?\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\\n" $text -> low high]} {
          figure fail "$point: no $edge latency of [get_name $clock]"
          continue
        }
        figure latency $point [get_name $clock] $edge min $low
        figure latency $point [get_name $clock] $edge max $high
      }
    }
  }

  # BOUNDARIES, THEN THE SDC
  set_input_transition [lindex $data_transitions 0] $data_ports
  set_input_transition [lindex $clock_transitions end] $clock_port_objects
  measure b1
  set_input_transition [lindex $data_transitions end] $data_ports
  set_input_transition [lindex $clock_transitions 0] $clock_port_objects
  measure b2
  if {[catch {read_sdc $out/$name.drivers.sdc} message]} {
    stop "driving cells not read: $message"
  }
  measure sdc
  figure done
  close $figures
  exit 0
}

# ALL MODES, CORNERS AND READS
# No figure may read more slack in the view than in the block by over 1 ps, nor less by over the
# corner's bar, and the view's clock-tree figures must bracket the block's register latencies within
# 50 ps. A single file read alone may be optimistic on the side its comment names, by up to its figure.
set optimism 0.001
set pessimism {slow 0.30 typ 0.30 fast 0.15}
set bracket 0.050
set rounding 0.0001 ;# the comment's figure has four decimals
set points {sdc b1 b2}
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

# VIEW CONTENTS
# Each file's comment, and the axes of every check, clock-to-output and clock-tree table. The lines
# other than the comment, the library name and the clock-to-output tables' contents are kept, so that
# the two files of a pair can be compared.
proc same_axis {index axis} {
  set values [split [string map {" " ""} $index] ,]
  if {[llength $values] != [llength $axis]} {
    return 0
  }
  foreach value $values wanted $axis {
    if {![string is double -strict $value] || abs($value - $wanted) > 1e-6} {
      return 0
    }
  }
  return 1
}

proc read_view {file} {
  set contents [dict create comment "" problems {} kept {} tables {check 0 output 0 tree 0}]
  set stream [open $file]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set axes [dict create constrained_pin_transition $::data_transitions related_pin_transition \
              $::clock_transitions input_net_transition $::clock_transitions]
  set templates {}
  set stack {}
  set pin ""
  set arc ""
  set table ""
  foreach line [split $text \n] {
    set group [lindex $stack end]
    set kept 1
    if {[regexp {^\s*comment\s*:\s*"(.*)";\s*$} $line -> comment] && [llength $stack] == 1} {
      dict set contents comment $comment
      set kept 0
    } elseif {[regexp {^\s*library\s*\(} $line]} {
      lappend stack library
      set kept 0
    } elseif {[regexp {^\s*lu_table_template\((\w+)\)\s*\{} $line -> template]} {
      dict set templates $template {}
      lappend stack [list template $template]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      lappend stack pin
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set arc ""
      lappend stack timing
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table_name template] && $group eq "timing"} {
      set table [dict create name $table_name template $template]
      lappend stack table
    } elseif {[regexp {\{\s*$} $line]} {
      lappend stack other
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      if {$group eq "table"} {
        check_table contents $templates $axes $pin $arc $table
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[lindex $group 0] eq "template"} {
      if {[regexp {^\s*(variable|index)_(\d)\s*[:(]\s*"?([^";)]*)} $line -> kind number value]} {
        dict set templates [lindex $group 1] $kind$number [string trim $value]
      }
    } elseif {$group eq "timing" && [regexp {^\s*timing_type\s*:\s*(\w+);} $line -> arc]} {
    } elseif {$group eq "table" && [regexp {^\s*index_(\d)\s*\("([^"]*)"\)} $line -> number value]} {
      dict set table index$number $value
    }
    if {$group eq "table" && [regexp {^(rising|falling)_edge$} $arc] && [regexp {^\s*(index_\d|values)\s*\(} $line]} {
      set kept 0
    }
    if {$kept} {
      dict lappend contents kept "$pin: [string trim $line]"
    }
  }

  # Templates on their own
  dict for {template entries} $templates {
    foreach number {1 2 3} {
      if {![dict exists $entries variable$number]} {
        continue
      }
      set variable [dict get $entries variable$number]
      if {[dict exists $axes $variable] && (![dict exists $entries index$number]
          || ![same_axis [dict get $entries index$number] [dict get $axes $variable]])} {
        dict lappend contents problems "template $template runs $variable over\
          ([expr {[dict exists $entries index$number] ? [dict get $entries index$number] : "nothing"}]),\
          not ([dict get $axes $variable])"
      }
    }
  }
  return $contents
}

proc check_table {contents_name templates axes pin arc table} {
  upvar $contents_name contents
  set name [dict get $table name]
  set template [dict get $table template]
  switch -regexp -- $arc {
    {^(setup|hold|recovery|removal)_} {
      set kind check
      set wanted {constrained_pin_transition related_pin_transition}
    }
    {^(rising|falling)_edge$} {
      set kind output
      set wanted {input_net_transition total_output_net_capacitance}
    }
    {^(min|max)_clock_tree_path$} {
      set kind tree
      set wanted {input_net_transition}
    }
    default {
      dict lappend contents problems "pin $pin: $arc arc has no rule for its table axes"
      return
    }
  }
  if {![dict exists $templates $template]} {
    dict lappend contents problems "pin $pin: $arc $name is $template, not a table over [join $wanted { and }]"
    return
  }
  set entries [dict get $templates $template]
  set variables {}
  foreach number {1 2 3} {
    if {![dict exists $entries variable$number]} {
      continue
    }
    set variable [dict get $entries variable$number]
    lappend variables $variable
    set index [expr {[dict exists $table index$number] ? [dict get $table index$number]
                     : [expr {[dict exists $entries index$number] ? [dict get $entries index$number] : ""}]}]
    if {[dict exists $axes $variable] && ![same_axis $index [dict get $axes $variable]]} {
      dict lappend contents problems "pin $pin: $arc $name runs $variable over ($index),\
        not ([dict get $axes $variable])"
    }
  }
  if {[lsort $variables] ne [lsort $wanted]} {
    dict lappend contents problems "pin $pin: $arc $name runs over [join $variables { and }],\
      not [join $wanted { and }]"
  }
  dict set contents tables $kind [expr {[dict get $contents tables $kind] + 1}]
}

# Comment of each file of a pair, as the view writer words it
proc comment_problems {comment mode corner role} {
  set corner_name [dict get $::corner_names $corner]
  set revision [liberty_revision [stdcell_liberty_file $corner_name]]
  set cells "standard cells timed with sg13g2_stdcell_$corner_name.lib, revision $revision"
  set word [dict get {early earliest late latest} $role]
  set other [dict get {early latest late earliest} $role]
  set direction [dict get {early longer late shorter} $role]
  set head "$role view of vsi_top, mode $mode, corner $corner: clock-to-output arcs hold the $word paths"
  set binding [expr {$corner eq "fast" ? "early" : "late"}]
  if {$role eq $binding} {
    set pattern "^[string map {. \\.} $head], and the $other are up to (\[0-9.\]+) ns $direction; [string map {. \\.} $cells]\$"
  } else {
    set pattern "^[string map {. \\.} "$head; $cells"]\$"
  }
  if {![regexp $pattern $comment -> spread]} {
    return [list "comment \"$comment\" is not \"$head ...; $cells\""]
  }
  return {}
}

# The 1.2 wording is matched too, for the spread of a file read alone.
proc declared_spread {comment} {
  if {[regexp {clock-to-output arcs hold the \w+ paths, and the \w+ are up to ([0-9.]+) ns} $comment -> spread]} {
    return $spread
  }
  return 0.0
}

if {[llength $data_transitions] < 2 || [llength $clock_transitions] < 2} {
  fail "VIEW_DATA_TRANSITIONS ($data_transitions) and VIEW_CLOCK_TRANSITIONS ($clock_transitions) must each\
    name at least two transitions"
}
set declared {}
foreach mode $modes {
  foreach corner $corners {
    set files [view_files $mode $corner]
    set kept {}
    dict set declared $mode $corner 0.0
    foreach role {early late} {
      set file [dict get $files $role]
      if {![file readable $file]} {
        fail "$mode $corner: cannot read the $role view $file"
        continue
      }
      set contents [read_view $file]
      set problems [concat [comment_problems [dict get $contents comment] $mode $corner $role] \
                      [dict get $contents problems]]
      foreach problem [lrange $problems 0 9] {
        fail "$mode $corner: [file tail $file]: $problem"
      }
      if {[llength $problems] > 10} {
        fail "$mode $corner: [file tail $file]: [expr {[llength $problems] - 10}] more problems of its tables"
      }
      if {$file eq [dict get $files single]} {
        dict set declared $mode $corner [declared_spread [dict get $contents comment]]
      }
      dict set kept $role [dict get $contents kept]
      set tables [dict get $contents tables]
      puts [format "timing_model axes %s: %d check, %d clock-to-output and %d clock-tree tables, %s" \
              [file tail $file] [dict get $tables check] [dict get $tables output] [dict get $tables tree] \
              [expr {[llength $problems] ? "[llength $problems] problems" : "on data ($data_transitions) and clock ($clock_transitions) ns"}]]
    }

    # The pair differs only in the clock-to-output tables and the comment.
    if {[dict size $kept] == 2} {
      set early [dict get $kept early]
      set late [dict get $kept late]
      if {[llength $early] != [llength $late]} {
        fail "$mode $corner: the early and late views differ in length beyond their clock-to-output tables"
      } else {
        foreach early_line $early late_line $late {
          if {$early_line ne $late_line} {
            fail "$mode $corner: the early and late views differ beyond their clock-to-output tables\
              (early \"$early_line\", late \"$late_line\")"
            break
          }
        }
      }
    }
  }
}

# SESSIONS
# One block session for each mode and corner, one view session for each read, side by side within
# TIMING_MODEL_THREADS threads. TIMING_MODEL_BLOCK names a folder with the block figures of an earlier
# run, so that planted views need no block session.
set block_dir [file normalize [setting TIMING_MODEL_BLOCK $out]]
set thread_budget [setting TIMING_MODEL_THREADS 14]
set timeout [setting TIMING_MODEL_TIMEOUT 3600]
set queue {}
foreach mode $modes {
  foreach corner $corners {
    if {$block_dir eq $out} {
      lappend queue [list $mode $corner block]
    }
  }
}
foreach mode $modes {
  foreach corner $corners {
    foreach read $reads {
      lappend queue [list $mode $corner $read]
    }
  }
}

proc start_session {mode corner side} {
  set ::env(TIMING_MODEL_SIDE) $side
  set ::env(TIMING_MODEL_MODE) $mode
  set ::env(TIMING_MODEL_CORNER) $corner
  set name $::out/${mode}_${corner}_$side
  file delete -force $name.txt $name.pid $name.status
  set tool [expr {$side eq "block" ? "sta" : "openroad"}]
  set threads [expr {$side eq "block" ? 2 : 1}]
  set command "$tool -no_init -no_splash -threads $threads -exit $::script > $name.log 2>&1 &\
    echo \$! > $name.pid; wait \$!; echo \$? > $name.status"
  return [list [open [list | sh -c $command] r] [clock seconds] $threads]
}

set start [clock seconds]
set running {}
set used 0
set session_problems {}
while {[llength $queue] || [dict size $running]} {
  while {[llength $queue]} {
    set key [lindex $queue 0]
    set threads [expr {[lindex $key 2] eq "block" ? 2 : 1}]
    if {$used > 0 && $used + $threads > $thread_budget} {
      break
    }
    dict set running $key [start_session {*}$key]
    incr used $threads
    set queue [lrange $queue 1 end]
  }
  after 1000
  dict for {key entry} $running {
    lassign $entry channel started threads
    set name $out/[join $key _]
    if {[file exists $name.status]} {
      catch {close $channel}
      set stream [open $name.status]
      set status [string trim [read $stream]]
      close $stream
      if {$status ne "0" && ![dict exists $session_problems $key]} {
        dict set session_problems $key "session ended with status $status, see $name.log"
      }
      dict unset running $key
      incr used -$threads
    } elseif {[clock seconds] - $started > $timeout && [file exists $name.pid]} {
      set stream [open $name.pid]
      set pid [string trim [read $stream]]
      close $stream
      catch {exec kill $pid}
      dict set session_problems $key "session stopped after $timeout s"
      dict set running $key [list $channel [clock seconds] $threads]
    }
  }
}
puts "timing_model sessions: [expr {[llength $modes] * [llength $corners] * ([llength $reads] + ($block_dir eq $out))}]\
  in [expr {[clock seconds] - $start}] s"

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
      slack {dict set figures slack [lrange $words 1 6] [lindex $words 7]}
      latency {dict set figures latency [lrange $words 1 4] [lindex $words 5]}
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

# COMPARISON
foreach mode $modes {
  foreach corner $corners {
    set block [read_figures $block_dir/${mode}_${corner}_block.txt]
    if {[dict exists $session_problems [list $mode $corner block]]} {
      dict lappend block stop [dict get $session_problems [list $mode $corner block]]
    }
    foreach message [concat [dict get $block stop] [dict get $block fail]] {
      fail "$mode $corner block: $message"
    }
    if {[llength [dict get $block stop]]} {
      lappend table [format "%-5s %-5s %s" $mode $corner "not compared, the block session stopped"]
      continue
    }
    set bar [dict get $pessimism $corner]
    set spread [dict get $declared $mode $corner]
    set off_side [expr {$corner eq "fast" ? "setup" : "hold"}]

    foreach read $reads {
      set view [read_figures $out/${mode}_${corner}_$read.txt]
      if {[dict exists $session_problems [list $mode $corner $read]]} {
        dict lappend view stop [dict get $session_problems [list $mode $corner $read]]
      }
      foreach message [concat [dict get $view stop] [dict get $view fail]] {
        fail "$mode $corner $read: $message"
      }
      if {[llength [dict get $view stop]]} {
        lappend table [format "%-5s %-5s %-7s %s" $mode $corner $read "not compared, the view session stopped"]
        continue
      }

      # Ports on one side only
      dict for {port direction} [dict get $block ports] {
        if {![dict exists $view ports $port]} {
          fail "$mode $corner $read: port $port missing from the view"
        } elseif {[dict get $view ports $port] ne $direction} {
          fail "$mode $corner $read: port $port is $direction in the block, [dict get $view ports $port] in the view"
        }
      }
      dict for {port direction} [dict get $view ports] {
        if {![dict exists $block ports $port]} {
          fail "$mode $corner $read: port $port missing from the block"
        }
      }

      dict for {key view_slack} [dict get $view slack] {
        if {![dict exists $block slack $key]} {
          set key [lassign $key point]
          fail "$mode $corner $read $point: [join $key] has a slack of $view_slack in the view and none in the block"
        }
      }

      foreach point $points {
        set classes {}
        set off_side_worst -1e9
        set off_side_at ""
        set stream [open $out/${mode}_${corner}_${read}_$point.ports.txt w]
        dict for {key block_slack} [dict get $block slack] {
          if {[lindex $key 0] ne $point} {
            continue
          }
          lassign $key point port class check edge clock
          set where "$mode $corner $read $point: [join [lrange $key 1 end]]"
          if {![dict exists $view slack $key]} {
            fail "$where has a slack of $block_slack in the block and none in the view"
            continue
          }
          set view_slack [dict get $view slack $key]
          set difference [expr {$view_slack - $block_slack}]
          puts $stream [format "%-18s %-8s %-5s %-4s %-5s %9.4f %9.4f %8.4f" {*}[lrange $key 1 end] \
                          $block_slack $view_slack $difference]
          set stated [expr {$read eq "single" && $class eq "output" && $check eq $off_side && $spread > 0}]
          if {$stated} {
            if {$difference > $off_side_worst} {
              set off_side_worst $difference
              set off_side_at "$port $edge $clock"
            }
            if {$difference > $spread + $rounding} {
              fail [format "%s view %.4f ns optimistic, beyond the view's stated %.4f (block %.4f, view %.4f)" \
                      $where $difference $spread $block_slack $view_slack]
            }
          } else {
            if {$difference > $optimism} {
              fail [format "%s view %.4f ns optimistic (block %.4f, view %.4f)" \
                      $where $difference $block_slack $view_slack]
            }
            if {$difference > $worst_optimism} {
              set worst_optimism $difference
              set worst_optimism_at "$mode $corner $read $point [join [lrange $key 1 end]]"
            }
          }
          if {$difference < -$bar} {
            fail [format "%s view %.4f ns pessimistic, over %.2f (block %.4f, view %.4f)" \
                    $where [expr {-$difference}] $bar $block_slack $view_slack]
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
          dict set classes $group [list [expr {min($block_worst, $block_slack)}] \
                                     [expr {min($view_worst, $view_slack)}] $high $high_port $low $low_port [incr count]]
        }
        close $stream

        if {$read eq "single" && $spread > 0} {
          lappend table [format "%-5s %-5s %-7s %-5s %s" $mode $corner $read $point [format "output %s read at most\
            %.4f ns optimistic (%s), %s the view's stated spread of %.4f ns" $off_side $off_side_worst $off_side_at \
            [expr {$off_side_worst > $spread + $rounding ? "beyond" : "within"}] $spread]]
        }
        set unchecked [lsearch -all -inline -index 0 [dict get $block unchecked] $point]
        if {[llength $unchecked] && $read eq [lindex $reads 0]} {
          set ends [lsort -unique [lmap entry $unchecked {lindex $entry 3}]]
          lappend table [format "%-5s %-5s %-7s %-5s %s" $mode $corner $read $point "[llength $unchecked] bounded\
            paths end on [llength $ends] pins without a check (case analysis), not compared: [join $ends {, }]"]
        }
        dict for {group entry} $classes {
          lassign $entry block_worst view_worst high high_port low low_port count
          lappend table [format "%-5s %-5s %-7s %-5s %-8s %-6s %4d %9.3f %9.3f %8.3f %-16s %8.3f %s" $mode $corner \
            $read $point {*}$group $count $block_worst $view_worst $high $high_port $low $low_port]
        }

        # Clock-tree figures around the register latencies
        dict for {key block_latency} [dict get $block latency] {
          if {[lindex $key 0] ne $point} {
            continue
          }
          lassign $key point clock edge bound
          if {![dict exists $view latency $key]} {
            fail "$mode $corner $read $point: no $edge $bound latency of $clock in the view"
            continue
          }
          set view_latency [dict get $view latency $key]
          set outside [expr {$bound eq "min" ? $block_latency - $view_latency : $view_latency - $block_latency}]
          lappend table [format "%-5s %-5s %-7s %-5s %-8s %-6s %4s %9.3f %9.3f %8.3f %s" $mode $corner $read \
            $point $clock $edge $bound $block_latency $view_latency [expr {$view_latency - $block_latency}] \
            [expr {$outside < 0 ? "short of the registers" : ""}]]
          if {$outside < 0 || $outside > $bracket} {
            fail [format "%s %s %s %s: %s %s %s latency %.3f ns in the view, %.3f in the block, not within %.3f\
              outside it" $mode $corner $read $point $clock $edge $bound $view_latency $block_latency $bracket]
          }
        }
      }
    }
  }
}

# SUMMARY
if {$worst_optimism_at eq ""} {
  set verdict "timing_model: most optimistic port none (nothing compared)"
  fail "no figure was compared"
} else {
  set verdict [format "timing_model: most optimistic port %.4f ns (%s)" $worst_optimism $worst_optimism_at]
}
set header [format "%-5s %-5s %-7s %-5s %-8s %-6s %4s %9s %9s %8s %-16s %8s %s" mode corner read point class \
              check n block_ns view_ns high at low at]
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
if {[llength $failures] > 0} {
  puts "$verdict, FAIL ([llength $failures] problems, listed in $out_name/summary.txt)"
  exit 1
}
puts "$verdict, PASS"
exit 0
