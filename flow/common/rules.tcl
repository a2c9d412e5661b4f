namespace eval vsi_rules {
  variable pad_sites 1
  variable reserved_layer Metal5
  variable track_pitch 0.42
  variable reserved_pitch 2.1                 ;# every fifth Metal5 track
  variable reserved_width 0.2                 ;# minimum Metal5 width
  variable trunk_layers Metal4-Metal5
  variable library_script [file normalize [file join [file dirname [info script]] ../../scripts/stdcell_liberty.tcl]]
}

# PADDING

proc vsi_rules::signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# A flop is a master whose Liberty cell has an ff group, which shows as a clock-to-Q arc of a register.
proc vsi_rules::is_flop {master} {
  if {![$master isCore]} {
    return 0
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      return 1
    }
  }
  return 0
}

proc vsi_rules::padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      if {[is_flop $master] || [signal_pins $master] >= 5} {
        lappend names [$master getName]
      }
    }
  }
  return [lsort $names]
}

proc vsi_rules::apply_padding {} {
  variable pad_sites
  set names [padded_masters]
  if {[llength $names] == 0} {
    utl::error FLW 901 "yield rules: no master qualifies for padding, so the libraries are not loaded"
  }
  set_placement_padding -masters $names -left $pad_sites -right $pad_sites
  utl::info FLW 902 "yield rules: [llength $names] padded masters: [join $names { }]"
}

# RESERVED METAL5 TRACKS

# The obstruction is the minimum-width wire itself, so the router's own spacing table keeps every
# block shape at the clearance (0.21 um, 0.24 um beside wide shapes) without a second rule.
proc vsi_rules::reserved_offsets {low high} {
  variable reserved_pitch
  set offsets {}
  set first [expr {int(ceil($low / $reserved_pitch - 1e-6))}]
  for {set k $first} {$k * $reserved_pitch <= $high + 1e-6} {incr k} {
    lappend offsets [expr {$k * $reserved_pitch}]
  }
  return $offsets
}

proc vsi_rules::reserved_obstructions {block} {
  variable reserved_layer
  variable reserved_width
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer && [$box getDY] <= [to_dbu $reserved_width]} {
      lappend found $obstruction
    }
  }
  return $found
}

proc vsi_rules::to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc vsi_rules::has_grid {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] > 0} {
      return 1
    }
  }
  return 0
}

# pdngen drops every strap of a grid that meets a routing obstruction, so the tracks are reserved once
# the grid exists. The grid keeps its own clearance by the strap offsets, and that is checked here.
proc vsi_rules::reserve_tracks {} {
  variable reserved_layer
  variable reserved_width
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$die dx] == 0 || ![has_grid $block]} {
    return
  }
  if {[llength [reserved_obstructions $block]] > 0} {
    return
  }
  set bad [reserved_violations]
  if {[llength $bad] > 0} {
    utl::error FLW 905 "yield rules: [llength $bad] grid shapes within the clearance of a reserved track, first [lindex $bad 0]"
  }
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set half [expr {[to_dbu $reserved_width] / 2}]
  set count 0
  foreach y [reserved_offsets [expr {double([$die yMin]) / $units}] [expr {double([$die yMax]) / $units}]] {
    set center [to_dbu $y]
    set low [expr {max($center - $half, [$die yMin])}]
    set high [expr {min($center + $half, [$die yMax])}]
    odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
    incr count
  }
  utl::info FLW 903 "yield rules: $count reserved $reserved_layer tracks at y = k x 2.1 um"
}

# Router tracks on Metal5 must fall on the reserved tracks, so the grid restarts at the die origin.
proc vsi_rules::align_tracks {} {
  variable reserved_layer
  variable track_pitch
  set block [ord::get_db_block]
  if {[[$block getDieArea] dx] == 0} {
    return
  }
  set layer [[ord::get_db_tech] findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  if {$grid ne "NULL" && $grid ne ""} {
    set ok [expr {[$grid getNumGridPatternsY] > 0}]
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lassign [$grid getGridPatternY $i] origin count step
      if {$step != [to_dbu $track_pitch] || $origin % $step != 0} {
        set ok 0
      }
    }
    if {$ok} {
      return
    }
    utl::error FLW 904 "yield rules: $reserved_layer tracks miss the reserved phase; make them with -y_offset 0 -y_pitch $track_pitch"
  }
  make_tracks $reserved_layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch $track_pitch
}

# CLOCK TRUNKS

# The global router holds only non-leaf clock nets to this range, so the nets into the flops stay free.
proc vsi_rules::trunk_layers {} {
  variable trunk_layers
  set_routing_layers -clock $trunk_layers
}

# CHECKS

proc vsi_rules::unpadded_instances {} {
  variable pad_sites
  set block [ord::get_db_block]
  set site [lindex [[lindex [$block getRows] 0] getSite] 0]
  set gap [expr {$pad_sites * [$site getWidth]}]
  set padded [padded_masters]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set bad {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i] left right inst
      if {[[$inst getMaster] getName] ni $padded} {
        continue
      }
      if {$i > 0 && $left - [lindex $cells [expr {$i - 1}] 1] < $gap} {
        lappend bad [$inst getName]
      } elseif {$i < [llength $cells] - 1 && [lindex $cells [expr {$i + 1}] 0] - $right < $gap} {
        lappend bad [$inst getName]
      }
    }
  }
  return $bad
}

proc vsi_rules::reserved_violations {} {
  variable reserved_layer
  variable reserved_width
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set bad {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $reserved_layer} {
          continue
        }
        set low [expr {double([$box yMin]) / $units}]
        set high [expr {double([$box yMax]) / $units}]
        set clearance [expr {[$box getDY] > [to_dbu 0.39] ? 0.24 : 0.21}]
        foreach y [reserved_offsets [expr {$low - 1.0}] [expr {$high + 1.0}]] {
          set wire_low [expr {$y - $reserved_width / 2}]
          set wire_high [expr {$y + $reserved_width / 2}]
          if {$low < $wire_high + $clearance - 1e-6 && $high > $wire_low - $clearance + 1e-6} {
            lappend bad [format "%s %s y %.3f-%.3f" [$net getName] $reserved_layer $low $high]
          }
        }
      }
    }
  }
  return $bad
}

# The stage's standard-cell Liberty files, by revision
proc vsi_rules::report_libraries {} {
  variable library_script
  uplevel #0 [list source $library_script]
  foreach variable {SLOW_LIB_FILES FAST_LIB_FILES LIB_FILES} {
    if {![info exists ::env($variable)]} {
      continue
    }
    foreach file $::env($variable) {
      if {[string match *sg13g2_stdcell_* [file tail $file]]} {
        puts "liberty $variable $file revision [liberty_revision $file]"
      }
    }
  }
}

# APPLY
# A check sets vsi_rules::check_only to load the procedures alone.
if {![info exists vsi_rules::check_only]} {
  vsi_rules::report_libraries
  vsi_rules::apply_padding
  vsi_rules::align_tracks
  vsi_rules::reserve_tracks
  vsi_rules::trunk_layers
}
