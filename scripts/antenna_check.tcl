set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The level's routed database and its hand-off LEF
set level [setting ANTENNA_LEVEL vsi_top]
if {$level ni {vsi_top vsi_channel}} {
  puts "antenna FAIL: unknown level $level"
  exit 1
}
set database [setting ANTENNA_DB build/$level/results/ihp-sg13g2/$level/eco/6_final.odb]
set abstract [setting ANTENNA_LEF build/handoff/$level/$level.lef]
set reports [setting ANTENNA_REPORTS build/reports/antenna_$level]
set cell_lefs [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_*.lef]
set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "antenna FAIL: $message"
  }
}

# Figures of every pin in a LEF file, as MACRO/PIN -> {gate diff}, each the sum of its lines, and
# {metal|cut|car} -> layer -> value for the partial areas and the cumulative ratios. In the abstract
# an antenna line of another form is a failure.
proc lef_figures {file strict} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set figures {}
  set macro ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
      dict set figures $macro/$pin {}
      continue
    }
    if {[regexp {^\s+END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
      continue
    }
    if {$pin eq ""} {
      continue
    }
    if {[regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      dict set figures $macro/$pin supply 1
    } elseif {[regexp {^\s+DIRECTION (\S+) ;} $line -> direction]} {
      dict set figures $macro/$pin direction $direction
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([-0-9.eE+]+)} $line -> kind value]} {
      set kind [string tolower $kind]
      set sum [expr {[dict exists $figures $macro/$pin $kind] ? [dict get $figures $macro/$pin $kind] : 0.0}]
      dict set figures $macro/$pin $kind [expr {$sum + $value}]
    } elseif {[regexp {^\s+ANTENNA(PARTIALMETALAREA|PARTIALCUTAREA|MAXAREACAR) ([-0-9.eE+]+) LAYER (\S+) ;$} \
                 $line -> statement value layer]} {
      set kind [dict get {PARTIALMETALAREA metal PARTIALCUTAREA cut MAXAREACAR car} $statement]
      if {[dict exists $figures $macro/$pin $kind $layer]} {
        if {$strict} {
          fail "$macro/$pin has ANTENNA$statement on $layer twice"
        }
        continue
      }
      dict set figures $macro/$pin $kind $layer $value
    } elseif {$strict && [regexp {^\s+ANTENNA} $line]} {
      fail "$macro/$pin has an antenna line the check does not read: [string trim $line]"
    }
  }
  return $figures
}

# Merged area of rectangles {xlo ylo xhi yhi}, swept over x
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect xlo ylo xhi yhi
      if {$xlo <= $left && $xhi >= $right} {
        lappend spans [list $ylo $yhi]
      }
    }
    set covered 0
    set high ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$high eq "" || $bottom > $high} {
        if {$high ne ""} {
          incr covered [expr {$high - $low}]
        }
        set low $bottom
        set high $top
      } elseif {$top > $high} {
        set high $top
      }
    }
    if {$high ne ""} {
      incr covered [expr {$high - $low}]
    }
    set area [expr {$area + wide($covered) * ($right - $left)}]
  }
  return $area
}

# Metal and cut areas of a pin's net in um2, as {metal|cut} -> layer -> area: the pin's own shapes and
# the routed wire's segments, via pads and cuts
proc net_areas {bterm net} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {![$shape isVia]} {
          dict lappend shapes [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        foreach box [$via getBoxes] {
          dict lappend shapes [[$box getTechLayer] getName] [list [expr {[$box xMin] + $dx}] \
            [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }
  set tech [ord::get_db_tech]
  set scale [expr {double([$tech getDbUnitsPerMicron]) ** 2}]
  set areas {}
  dict for {layer rects} $shapes {
    set kind [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "cut" : "metal"}]
    dict set areas $kind $layer [expr {[union_area $rects] / $scale}]
  }
  return $areas
}

# Largest cumulative area ratio on each metal layer over the net's gates, from the antenna checker's
# own report. A line of the report that is not understood is a failure.
proc worst_cumulative {net file} {
  file delete $file
  check_antennas -verbose -net [$net getName] -report_file $file
  if {![file readable $file]} {
    fail "check_antennas wrote no report for net [$net getName]"
    return {}
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set worst {}
  set named 0
  set layer ""
  set value ""
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    } elseif {$line eq "Net: [$net getName]"} {
      set named 1
    } elseif {[regexp {^  Pin: +\S+ \(\S+\)$} $line]} {
      set layer ""
    } elseif {[regexp {^    Layer: (\S+)$} $line -> layer]} {
    } elseif {$layer ne "" && [regexp {^\s+(Partial|Cumulative) (area|side area) ratio:\s+(\S+)$} $line -> - - value]} {
    } elseif {$value ne "" && [regexp {^\s+Required ratio:\s+\S+ \((Gate area|Cumulative area|Side area|Cumulative side area)\)\s*$} \
                                  $line -> kind]} {
      if {$kind eq "Cumulative area" && [[$tech findLayer $layer] getType] eq "ROUTING"} {
        if {![dict exists $worst $layer] || $value > [dict get $worst $layer]} {
          dict set worst $layer $value
        }
      }
      set value ""
    } else {
      fail "check_antennas report for net [$net getName] has a line the check does not read: $line"
    }
  }
  if {!$named} {
    fail "check_antennas report does not name net [$net getName]"
  }
  return $worst
}

foreach file [concat $cell_lefs [list $abstract $database]] {
  if {![file readable $file]} {
    puts "antenna FAIL: cannot read $file"
    exit 1
  }
}
set cells {}
foreach file $cell_lefs {
  set cells [dict merge $cells [lef_figures $file 0]]
}
set delivered [lef_figures $abstract 1]
file mkdir $reports

# EXPECTED FIGURES FROM THE DATABASE
read_db $database
set block [ord::get_db_block]
set top [$block getName]
if {$top ne $level} {
  puts "antenna FAIL: $database holds $top, not $level"
  exit 1
}
set checked 0
set figure_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected {gate 0.0 diff 0.0 metal {} cut {} car {}}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $cells $key]} {
        fail "$top/$name reaches $key, which no cell LEF describes"
        continue
      }
      foreach kind {gate diff} {
        if {[dict exists $cells $key $kind]} {
          dict set expected $kind [expr {[dict get $expected $kind] + [dict get $cells $key $kind]}]
        }
      }
    }
    set expected [dict merge $expected [net_areas $bterm $net]]
    if {[$bterm getIoType] eq "INPUT" && [dict get $expected gate] > 0} {
      dict set expected car [worst_cumulative $net $reports/net.rpt]
      if {![dict size [dict get $expected car]]} {
        fail "$top/$name: the antenna checker gives no cumulative ratio for an input with gate area"
      }
    }
  }
  if {![dict exists $delivered $top/$name]} {
    fail "$top/$name is not a pin of $abstract"
    continue
  }
  set found [dict get $delivered $top/$name]
  dict unset delivered $top/$name
  incr checked
  foreach kind {gate diff} {
    set want [dict get $expected $kind]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : ""}]
    if {$have eq "" && ($kind eq "gate" || $want > 0)} {
      fail [format "%s/%s has no ANTENNA%sAREA, the database gives %.4f" $top $name [string toupper $kind] $want]
    } elseif {$have ne "" && abs($have - $want) > 0.00015} {
      fail [format "%s/%s ANTENNA%sAREA %.4f in the LEF, %.4f in the database" $top $name [string toupper $kind] $have $want]
    }
    incr figure_count
  }

  # Areas are written with four decimals, ratios with the report's two
  foreach {kind statement tolerance} {metal PARTIALMETALAREA 0.00015 cut PARTIALCUTAREA 0.00015 car MAXAREACAR 0.0051} {
    set want [dict get $expected $kind]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    dict for {layer value} $want {
      incr figure_count
      if {![dict exists $have $layer]} {
        fail [format "%s/%s has no ANTENNA%s on %s, the database gives %.4f" $top $name $statement $layer $value]
      } elseif {abs([dict get $have $layer] - $value) > $tolerance} {
        fail [format "%s/%s ANTENNA%s on %s %.4f in the LEF, %.4f in the database" $top $name $statement $layer \
                [dict get $have $layer] $value]
      }
    }
    dict for {layer value} $have {
      if {![dict exists $want $layer]} {
        fail "$top/$name ANTENNA$statement on $layer in the LEF, none in the database"
      }
    }
  }
}
foreach key [dict keys $delivered] {
  if {[string match $top/* $key] && ![dict exists $delivered $key supply]} {
    fail "LEF pin $key is not a signal pin of the database"
  }
}

if {[llength $failures]} {
  puts "antenna FAIL: $abstract disagrees with $database in [llength $failures] figures"
  exit 1
}
puts "antenna PASS: $level: $figure_count figures on $checked signal pins of $abstract match the database"
exit 0
