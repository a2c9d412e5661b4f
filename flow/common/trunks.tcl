namespace eval vsi_trunks {
  variable roles {}
  variable detached {}
  variable keepout 0.8                                ;# Metal4 strap edge to trunk cell edge, um
  variable pin_window 0.7                             ;# free Metal2 and Metal3 around a trunk pin, um
  variable partitions {vsi_channel}                   ;# hardened blocks whose clock tree starts at their pin
}

# CLOCK NET TRACE
# A sink is the clock pin of a timing check or of a clock-to-output arc (flops, macros, clock gates,
# partitions). The trace runs from every input port through buffers, inverters and clock gates. A
# clock net that drives a flop, latch or memory is a leaf net. Every other clock net is a trunk net,
# so a net whose loads are only clock gates, partition clock pins, buffers or inverters is a trunk.
proc vsi_trunks::master_roles {master} {
  variable roles
  set name [$master getName]
  if {[dict exists $roles $name]} {
    return [dict get $roles $name]
  }
  set sinks {}
  set through {}
  set cell [sta::find_liberty_cell $name]
  if {$cell ne "" && $cell ne "NULL"} {
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set from] eq "NULL"} {
        continue
      }
      set role [$arc_set role]
      if {$role in {setup hold recovery removal {Reg Clk to Q} {Latch En to Q}}} {
        lappend sinks [[$arc_set from] name]
      } elseif {$role eq "combinational"} {
        lappend arcs [[$arc_set from] name] [[$arc_set to] name]
      }
    }
    foreach {from to} $arcs {
      if {[$cell is_buffer] || [$cell is_inverter] || $from in $sinks} {
        dict lappend through $from $to
      }
    }
  }
  dict set roles $name [list sinks [lsort -unique $sinks] through $through]
  return [dict get $roles $name]
}

proc vsi_trunks::clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend queue $net
    }
  }
  set clock {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set leaf 0
    set sink 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ni {INPUT INOUT}} {
        continue
      }
      set inst [$iterm getInst]
      set roles [master_roles [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      set through [dict get $roles through]
      if {$pin in [dict get $roles sinks]} {
        set sink 1
        if {![dict exists $through $pin] && [[$inst getMaster] getName] ni $::vsi_trunks::partitions} {
          set leaf 1
        }
      }
      if {[dict exists $through $pin]} {
        foreach output [dict get $through $pin] {
          set output_net [[$inst findITerm $output] getNet]
          if {$output_net ne "NULL" && $output_net ne ""} {
            lappend next $output_net
          }
        }
      }
    }
    dict set found [$net getName] [list $net $leaf $sink]
    # Data inputs reach buffers too, so only nets that lead to a sink count as clock nets.
    lappend queue {*}$next
  }
  return $found
}

# Nets of the trace that reach a sink
proc vsi_trunks::reaching {found} {
  set reach {}
  set changed 1
  dict for {name entry} $found {
    if {[lindex $entry 2]} {
      dict set reach $name 1
    }
  }
  while {$changed} {
    set changed 0
    dict for {name entry} $found {
      if {[dict exists $reach $name]} {
        continue
      }
      set net [lindex $entry 0]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ni {INPUT INOUT}} {
          continue
        }
        set inst [$iterm getInst]
        set through [dict get [master_roles [$inst getMaster]] through]
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $through $pin]} {
          continue
        }
        foreach output [dict get $through $pin] {
          set output_net [[$inst findITerm $output] getNet]
          if {$output_net ne "NULL" && $output_net ne "" && [dict exists $reach [$output_net getName]]} {
            dict set reach $name 1
            set changed 1
          }
        }
      }
    }
  }
  return $reach
}

proc vsi_trunks::nets {} {
  set found [clock_nets]
  set reach [reaching $found]
  set trunks {}
  dict for {name entry} $found {
    lassign $entry net leaf sink
    if {!$leaf && [dict exists $reach $name]} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Cells with a pin on a trunk net: the tree's buffers and inverters, and the clock gates. Partitions
# are not moved.
proc vsi_trunks::cells {trunks} {
  set cells {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $cells]
}

# STRAP KEEP-OUT
# A trunk pin needs a straight via stack to Metal4, so no trunk cell may sit under a Metal4 supply
# strap or within its clearance. Each cell in the way is moved sideways to the nearer free side, the
# placement is legalized with the cells already clear held FIRM, and the moves repeat for cells that
# legalization put back. The cells stay FIRM through routing.

proc vsi_trunks::strap_bands {} {
  variable keepout
  set block [ord::get_db_block]
  set margin [expr {round($keepout * [$block getDbUnitsPerMicron])}]
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4" || [$box getDY] < 10 * [$box getDX]} {
          continue
        }
        lappend bands [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
      }
    }
  }
  return $bands
}

proc vsi_trunks::blocking_band {inst bands} {
  set box [$inst getBBox]
  foreach band $bands {
    lassign $band xl yl xh yh
    if {[$box xMax] > $xl && [$box xMin] < $xh && [$box yMax] > $yl && [$box yMin] < $yh} {
      return $band
    }
  }
  return ""
}

# Each trunk cell in the way is put just beside the strap, in its own row or a nearby one, where it
# overlaps no other trunk cell or fixed cell, and every trunk cell is then held FIRM. Legalization
# moves the ordinary cells out from under the new places.
proc vsi_trunks::clear_straps {cells} {
  set block [ord::get_db_block]
  set bands [strap_bands]
  if {[llength $bands] == 0} {
    utl::error FLW 961 "trunk keep-out: no Metal4 supply strap found"
  }
  set padded [vsi_rules::padded_masters]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]

  # Row segments by height, and the boxes that a moved cell must not overlap
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set fixed {}
  foreach inst $cells {
    set in_tree([$inst getName]) 1
  }

  # A row may start inside a macro's hard keep-out, where no cell may go.
  set keep_outs {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[info exists in_tree([$inst getName])] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      set pad [expr {[[$inst getMaster] getName] in $padded ? $vsi_rules::pad_sites * $site_width : 0}]
      dict lappend fixed [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
    }
  }

  set blocked 0
  set distance 0
  foreach inst $cells {
    set band [blocking_band $inst $bands]
    if {$band ne ""} {
      incr blocked
      set box [$inst getBBox]
      set pad [expr {[[$inst getMaster] getName] in $padded ? $vsi_rules::pad_sites * $site_width : 0}]
      set width [$box getDX]
      set best ""
      set near {}
      foreach candidate_band $bands {
        lassign $candidate_band xl yl xh yh
        if {$xh > [$box xMin] - 60000 && $xl < [$box xMax] + 60000} {
          lappend near $candidate_band
        }
      }
      for {set step -3} {$step <= 3} {incr step} {
        set y [expr {[$box yMin] + $step * $row_height}]
        if {![dict exists $rows $y]} {
          continue
        }
        foreach candidate_band $near {
          lassign $candidate_band xl yl xh yh
          if {$yh < $y + $row_height || $yl > $y} {
            continue
          }
          foreach segment [dict get $rows $y] {
            lassign $segment row_low row_high orient
            set left [expr {$row_low + (($xl - $width - $pad - $row_low) / $site_width) * $site_width}]
            set right [expr {$row_low + (($xh + $pad - $row_low + $site_width - 1) / $site_width) * $site_width}]
            foreach x [list $left $right] {
              if {$x - $pad < $row_low || $x + $width + $pad > $row_high} {
                continue
              }
              set free 1
              foreach other [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}] {
                lassign $other low high name
                if {$name ne [$inst getName] && $x + $width + $pad > $low && $x - $pad < $high} {
                  set free 0
                  break
                }
              }
              foreach other_band [concat $near $keep_outs] {
                lassign $other_band bxl byl bxh byh
                if {$x + $width > $bxl && $x < $bxh && $y + $row_height > $byl && $y < $byh} {
                  set free 0
                  break
                }
              }
              set cost [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
              if {$free && ($best eq "" || $cost < [lindex $best 0])} {
                set best [list $cost $x $y $orient]
              }
            }
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 963 "trunk keep-out: no place clear of the straps near [$inst getName]"
      }
      lassign $best cost x y orient
      set old_y [$box yMin]
      dict set fixed $old_y [lmap other [dict get $fixed $old_y] {expr {[lindex $other 2] eq [$inst getName] ? [continue] : $other}}]
      dict lappend fixed $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}] [$inst getName]]
      $inst setOrient $orient
      $inst setLocation $x $y
      incr distance $cost
    }
    $inst setPlacementStatus FIRM
  }
  set units [$block getDbUnitsPerMicron]
  utl::info FLW 962 "trunk keep-out: $blocked of [llength $cells] trunk cells were under a Metal4 strap, moved [format %.1f [expr {double($distance) / $units}]] um in all"
  detailed_placement
  set left_over 0
  foreach inst $cells {
    if {[blocking_band $inst $bands] ne ""} {
      incr left_over
    }
  }
  if {$left_over > 0} {
    utl::error FLW 964 "trunk keep-out: $left_over trunk cells under a Metal4 strap after legalization"
  }
}

# Boxes of a net's instance pins and port pins
proc vsi_trunks::pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

# PIN WINDOWS
# While the trunks are routed alone, Metal2 and Metal3 are blocked everywhere except in a window
# around each trunk pin, so that the router can only stack vias straight up from a pin. Without it
# the empty lower layers invite short jogs beside the pins. The router keeps its spacing to the
# obstruction's edge, so a 0.7 um window leaves under 0.5 um of free metal beyond the pin, the reach
# that the rule check allows a pin's own via stack. Returns the obstructions it made.
proc vsi_trunks::block_lower_layers {trunks margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set windows {}
  set edges [list [$die yMin] [$die yMax]]
  foreach net $trunks {
    foreach box [pin_boxes $net] {
      set window [list [expr {max([$box xMin] - $grow, [$die xMin])}] [expr {max([$box yMin] - $grow, [$die yMin])}] \
                       [expr {min([$box xMax] + $grow, [$die xMax])}] [expr {min([$box yMax] + $grow, [$die yMax])}]]
      lappend windows $window
      lappend edges [lindex $window 1] [lindex $window 3]
    }
  }
  set windows [lsort -integer -index 1 $windows]
  set edges [lsort -integer -unique $edges]
  set rectangles {}
  set active {}
  set next 0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    while {$next < [llength $windows] && [lindex $windows $next 1] <= $low} {
      lappend active [lindex $windows $next]
      incr next
    }
    set active [lmap window $active {expr {[lindex $window 3] >= $high ? $window : [continue]}}]
    set cursor [$die xMin]
    foreach window [lsort -integer -index 0 $active] {
      lassign $window xl yl xh yh
      if {$xl > $cursor} {
        lappend rectangles [list $cursor $low $xl $high]
      }
      set cursor [expr {max($cursor, $xh)}]
    }
    if {$cursor < [$die xMax]} {
      lappend rectangles [list $cursor $low [$die xMax] $high]
    }
  }
  set made {}
  foreach layer_name {Metal2 Metal3} {
    set layer [$tech findLayer $layer_name]
    foreach rectangle $rectangles {
      lappend made [odb::dbObstruction_create $block $layer {*}$rectangle]
    }
  }
  utl::info FLW 972 "trunks first: Metal2 and Metal3 blocked outside [llength $windows] pin windows ([llength $made] obstructions)"
  return [concat $made [partition_pin_columns $trunks]]
}

# A partition's clock pin sits on Metal4 between other pins at twice the track pitch. A trunk that
# reaches it along the track beside its column leaves the neighbouring pin no legal access, and the
# main route then ends with a Metal4 spacing violation there. Metal4 beside the pin's column is
# blocked for 5 um outside the partition's edge, so the trunk arrives straight along the column.
proc vsi_trunks::partition_pin_columns {trunks} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set clearance [expr {round(0.3 * $units)}]
  set side [expr {round(0.7 * $units)}]
  set reach [expr {round(5.0 * $units)}]
  set layer [[ord::get_db_tech] findLayer Metal4]
  set made {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set outline [$inst getBBox]
      set pin [$iterm getBBox]
      if {[$pin yMin] == [$outline yMin]} {
        set low [expr {[$pin yMin] - $reach}]
        set high [$pin yMax]
      } elseif {[$pin yMax] == [$outline yMax]} {
        set low [$pin yMin]
        set high [expr {[$pin yMax] + $reach}]
      } else {
        utl::error FLW 980 "trunks first: [$inst getName]/[[$iterm getMTerm] getName] is not on the south or north edge"
      }
      lappend made [odb::dbObstruction_create $block $layer \
        [expr {[$pin xMin] - $clearance - $side}] $low [expr {[$pin xMin] - $clearance}] $high]
      lappend made [odb::dbObstruction_create $block $layer \
        [expr {[$pin xMax] + $clearance}] $low [expr {[$pin xMax] + $clearance + $side}] $high]
    }
  }
  if {[llength $made] > 0} {
    utl::info FLW 981 "trunks first: Metal4 blocked beside [expr {[llength $made] / 2}] partition clock pins"
  }
  return $made
}

# HOLDING THE TRUNKS
# The router takes a special net's wires as fixed shapes and routes nothing on it, but it clears the
# routed wire of every net when it writes its result. Each trunk's routed wire is therefore detached
# from its net and copied into special wires, the net is marked special for the other nets' route,
# and afterwards the copies go and the wire is attached again. A special net with guides stops the
# global router's route check (a crash in mergeSegments), so the held nets lose their guides.
proc vsi_trunks::wire_boxes {wire} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend boxes [list via $via $x $y]
      } else {
        lappend boxes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # RECT patches are not on the path iterator, so they are decoded from the raw wire.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  set points {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    if {$opcode == 4 || $opcode == 5} {
      lassign [$decoder getPoint] x y
      dict set points [$decoder getJunctionId] [list $x $y]
    } elseif {$opcode in {1 2 3}} {
      set junction [$decoder getJunctionValue]
      if {[dict exists $points $junction]} {
        lassign [dict get $points $junction] x y
      }
    } elseif {$opcode == 8} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      lappend boxes [list box [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $boxes
}

proc vsi_trunks::freeze {trunks} {
  variable detached
  set count 0
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      utl::error FLW 973 "trunk hold: [$net getName] has no routed wire"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box [wire_boxes $wire] {
      if {[lindex $box 0] eq "via"} {
        lassign $box kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $box kind layer xl yl xh yh
        odb::dbSBox_create $swire $layer $xl $yl $xh $yh NONE
      }
      incr count
    }
    $wire detach
    dict set detached [$net getName] $wire
    $net clearGuides
    $net setSpecial
  }
  utl::info FLW 974 "trunk hold: [llength $trunks] trunk nets fixed with $count shapes"
}

proc vsi_trunks::thaw {trunks} {
  variable detached
  foreach net $trunks {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      utl::error FLW 978 "trunk hold: the router wrote a wire on the held trunk [$net getName]"
    }
    [dict get $detached [$net getName]] attach $net
    dict unset detached [$net getName]
  }
  utl::info FLW 975 "trunk hold: [llength $trunks] trunk nets released"
}

# Trunk nets with wire below Metal4 away from their own pins: any box on Metal1 to Metal3, or via with
# its lower layer there, that reaches further than the given distance from every pin of the net
proc vsi_trunks::stray_nets {trunks reach} {
  set block [ord::get_db_block]
  set grow [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set lowest [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
  set stray {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      lappend stray $net
      continue
    }
    set pins {}
    foreach box [pin_boxes $net] {
      lappend pins [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach box [wire_boxes $wire] {
      if {[lindex $box 0] eq "via"} {
        lassign $box kind via x y
        if {[[$via getBottomLayer] getRoutingLevel] >= $lowest} {
          continue
        }
        set outline [$via getBBox]
        set shape [list [expr {[$outline xMin] + $x}] [expr {[$outline yMin] + $y}] [expr {[$outline xMax] + $x}] [expr {[$outline yMax] + $y}]]
      } else {
        lassign $box kind layer xl yl xh yh
        if {[$layer getRoutingLevel] >= $lowest} {
          continue
        }
        set shape [list $xl $yl $xh $yh]
      }
      lassign $shape xl yl xh yh
      set near 0
      foreach pin $pins {
        lassign $pin pxl pyl pxh pyh
        if {$xl >= $pxl && $yl >= $pyl && $xh <= $pxh && $yh <= $pyh} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend stray $net
        break
      }
    }
  }
  return $stray
}
