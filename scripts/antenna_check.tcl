set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting ANTENNA_DB build/vsi_top/results/ihp-sg13g2/vsi_top/eco/6_final.odb]
set abstract [setting ANTENNA_LEF build/handoff/vsi_top/vsi_top.lef]
set cell_lefs [glob $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_*.lef]
set failures {}
proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 20} {
    puts "antenna FAIL: $message"
  }
}

# Figures of every pin in a LEF file, as MACRO/PIN -> {gate diff}, each the sum of its lines
proc lef_figures {file} {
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
    if {$pin ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      dict set figures $macro/$pin supply 1
      continue
    }
    if {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA ([-0-9.eE+]+)} $line -> kind value]} {
      set kind [string tolower $kind]
      set sum [expr {[dict exists $figures $macro/$pin $kind] ? [dict get $figures $macro/$pin $kind] : 0.0}]
      dict set figures $macro/$pin $kind [expr {$sum + $value}]
    }
  }
  return $figures
}

foreach file [concat $cell_lefs [list $abstract $database]] {
  if {![file readable $file]} {
    puts "antenna FAIL: cannot read $file"
    exit 1
  }
}
set cells {}
foreach file $cell_lefs {
  set cells [dict merge $cells [lef_figures $file]]
}
set delivered [lef_figures $abstract]

# EXPECTED FIGURES FROM THE DATABASE
read_db $database
set block [ord::get_db_block]
set top [$block getName]
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected {gate 0.0 diff 0.0}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $cells $key]} {
        fail "$name reaches $key, which no cell LEF describes"
        continue
      }
      foreach kind {gate diff} {
        if {[dict exists $cells $key $kind]} {
          dict set expected $kind [expr {[dict get $expected $kind] + [dict get $cells $key $kind]}]
        }
      }
    }
  }
  if {![dict exists $delivered $top/$name]} {
    fail "$name is not a pin of $abstract"
    continue
  }
  set found [dict get $delivered $top/$name]
  dict unset delivered $top/$name
  incr checked
  foreach kind {gate diff} {
    set want [dict get $expected $kind]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : ""}]
    if {$have eq "" && ($kind eq "gate" || $want > 0)} {
      fail [format "%s has no ANTENNA%sAREA, the database gives %.4f" $name [string toupper $kind] $want]
    } elseif {$have ne "" && abs($have - $want) > 0.00015} {
      fail [format "%s ANTENNA%sAREA %.4f in the LEF, %.4f in the database" $name [string toupper $kind] $have $want]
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
puts "antenna PASS: $checked signal pins of $abstract match the database"
exit 0
