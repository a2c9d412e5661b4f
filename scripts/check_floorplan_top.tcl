set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/vsi_top/placed.odb"}]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# DATABASE
if {![file exists $database]} {
  puts "FLOORPLAN CHECK FAIL: no placed database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# PARTITIONS
# West to east: u_chan0, channel, u_chan1, centre, u_chan2, channel, u_chan3.
set boxes {}
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_chan$index]
  if {$inst eq "NULL"} {
    puts "FLOORPLAN CHECK FAIL: no instance u_chan$index"
    exit 1
  }
  set box [$inst getBBox]
  dict set boxes $index [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$inst getOrient] ne "R0"} {
    fail "u_chan$index is [$inst getOrient], not R0"
  }
  if {![on_grid [um [$box xMin]] 0.48] || ![on_grid [um [$box yMin]] 2.1]} {
    fail [format "u_chan%d at (%.3f, %.3f) is off the 0.48 um x 2.1 um grid" $index [um [$box xMin]] [um [$box yMin]]]
  }
}
foreach {west east} {0 1 2 3} {
  set channel [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
  if {$channel <= 0 || $channel > 30.0} {
    fail [format "channel between u_chan%d and u_chan%d is %.2f um, not within 30 um" $west $east $channel]
  }
}
set centre_x0 [lindex [dict get $boxes 1] 2]
set centre_x1 [lindex [dict get $boxes 2] 0]

# CENTRE SRAMS
# From north to south, each with its pin edge towards the back-projection logic.
set expected {u_table R0 u_integ MX u_image MX}
set previous_y inf
foreach {unit orient} $expected {
  set inst [$block findInst $unit/u_macro]
  if {$inst eq "NULL"} {
    fail "no SRAM $unit/u_macro"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "$unit/u_macro is [$inst getOrient], not $orient"
  }
  if {[um [$box xMin]] < $centre_x0 || [um [$box xMax]] > $centre_x1} {
    fail "$unit/u_macro lies outside the centre region"
  }
  if {[um [$box yMax]] > $previous_y} {
    fail "$unit/u_macro is out of the north-to-south order"
  }
  set previous_y [um [$box yMin]]
}

# KEEP-OUTS
foreach {west east} {0 1 2 3} {
  set x0 [lindex [dict get $boxes $west] 2]
  set x1 [lindex [dict get $boxes $east] 0]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $x0 + 1e-3 && [um [$box xMax]] >= $x1 - 1e-3} {
      set found 1
    }
  }
  if {!$found} {
    fail "no placement blockage over the channel between u_chan$west and u_chan$east"
  }
}

# PINS
set die_top [um [$die yMax]]
set die_bottom [um [$die yMin]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  if {[regexp {^prof(\d)_} $name -> index]} {
    lassign [dict get $boxes $index] x0 y0 x1 y1
    if {abs([um [$box yMax]] - $die_top) > 1e-3 || $x < $x0 || $x > $x1} {
      fail "$name is not on the north edge above u_chan$index"
    }
  } elseif {abs([um [$box yMin]] - $die_bottom) > 1e-3 || $x < $centre_x0 || $x > $centre_x1} {
    fail "$name is not on the south edge under the centre region"
  }
}

# RESERVED TRACKS
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal5" && [$box getDX] == [$die dx]} {
    incr reserved
  }
}
set expected_tracks [expr {int(floor([um [$die yMax]] / 2.1 + 1e-6)) + 1}]
if {$reserved != $expected_tracks} {
  fail "$reserved reserved Metal5 tracks across the die, expected $expected_tracks"
}

# ROUTING LAYERS
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 5} {
          fail "[$bterm getName] has a pin above Metal5"
        }
      }
    }
  }
}

# VERDICT
puts [format "floorplan: die %.2f x %.2f um (%.1f:1), centre %.2f um wide" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] [expr {$centre_x1 - $centre_x0}]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FLOORPLAN CHECK FAIL: $failure"
  }
  exit 1
}
puts "FLOORPLAN CHECK PASS"
