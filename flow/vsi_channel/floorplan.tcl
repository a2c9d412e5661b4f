source $::env(VSI_RULES)

# SCAN FLOPS
# Swapped here, before the grid exists, so that every later stage times the scan flops.
source $::env(VSI_SCAN_REPLACE)

# MACRO COLUMN
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 931 "macros: expected one $master_name named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc to_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set x [$core xMin]
set y [expr {[$core yMin] + [to_dbu $::env(PARTITION_SOUTH_BAND)]}]

# From south to north: each entry is the macro, its orientation and the gap above it.
set column [list \
  [list [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_state*] MX $::env(PARTITION_CHANNEL_B)] \
  [list [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank1*] R0 $::env(PARTITION_BANK_GAP)] \
  [list [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_bank0*] MX $::env(PARTITION_CHANNEL_A)] \
  [list [find_macro RM_IHPSG13_1P_1024x64_c2_bm_bist *u_rotation*] R0 0]]

foreach entry $column {
  lassign $entry inst orient gap
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 932 [format "macros: %s %s at %.2f %.2f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set y [expr {[$box yMax] + [to_dbu $gap]}]
}

if {$y > [$core yMax]} {
  utl::error FLW 933 "macros: the column ends above the core"
}

# KEEP-OUTS
# The pin edge gets a narrow keep-out so that the capture and launch flops sit close to the pins.
# The gap between the two banks stays empty, since rows there would be a few sites of dead end.
set pin_halo [to_dbu $::env(PARTITION_PIN_HALO)]
set halo [to_dbu $::env(PARTITION_MACRO_HALO)]
foreach entry $column {
  lassign $entry inst orient
  set box [$inst getBBox]
  set pins_up [expr {$orient eq "MX"}]
  set below [expr {$pins_up ? $halo : $pin_halo}]
  set above [expr {$pins_up ? $pin_halo : $halo}]
  set x_low [expr {max([$core xMin], [$box xMin] - $halo)}]
  odb::dbBlockage_create $block $x_low [expr {[$box yMin] - $below}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $above}]
}

# CHANNEL FLOPS
# The macros block Metal1 to Metal4, so a gate placed in a channel west of the east region reaches
# the other channel only around the macro column. Each launch and capture flop is therefore placed
# here next to its macro pin, and held fixed through global placement, while a soft blockage keeps
# the placer's other cells out of the channels. Legalization and repair may still use the channels.
proc pin_flop {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }

  # A flop that serves several macros (the lanes' result word) is left to the placer.
  set macros 0
  foreach other [$net getITerms] {
    incr macros [[[$other getInst] getMaster] isBlock]
  }
  if {$macros > 1} {
    return NULL
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$other ne $iterm && [vsi_rules::is_flop [$inst getMaster]]} {
      return $inst
    }
  }
  return NULL
}

set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set pin_halo [to_dbu $::env(PARTITION_PIN_HALO)]
set channel_flops {}
foreach entry $column {
  lassign $entry inst orient
  set box [$inst getBBox]
  set pins_up [expr {$orient eq "MX"}]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set flop [pin_flop $iterm]
    if {$flop eq "NULL" || $flop in [lmap item $flops {lindex $item 1}]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x
    lappend flops [list $pin_x $flop]
  }

  # Rows next to the pin edge, filled west to east with a site of padding between flops.
  set rows 6
  set next_x [lrepeat $rows [[$block getCoreArea] xMin]]
  foreach item [lsort -integer -index 0 $flops] {
    lassign $item pin_x flop
    set width [expr {[[$flop getMaster] getWidth] + 2 * $site_width}]
    set best 0
    for {set row 1} {$row < $rows} {incr row} {
      if {max([lindex $next_x $row], $pin_x) < max([lindex $next_x $best], $pin_x)} {
        set best $row
      }
    }
    set x [expr {max([lindex $next_x $best], $pin_x - $width / 2)}]
    set x [expr {$x - ($x % $site_width)}]
    lset next_x $best [expr {$x + $width}]
    set core_low [[$block getCoreArea] yMin]
    if {$pins_up} {
      set edge [expr {[$box yMax] + $pin_halo - $core_low}]
      set y [expr {$core_low + (($edge + $row_height - 1) / $row_height + $best) * $row_height}]
    } else {
      set edge [expr {[$box yMin] - $pin_halo - $core_low}]
      set y [expr {$core_low + ($edge / $row_height - $best - 1) * $row_height}]
    }
    $flop setLocation [expr {$x + $site_width}] $y
    $flop setPlacementStatus PLACED
    lappend channel_flops [$flop getName]
  }
}
utl::info FLW 934 "macros: [llength $channel_flops] launch and capture flops placed at their pins"

# The macro placer refuses fixed cells, so they are fixed just before global placement
# (place_channel_flops.tcl) and released after it (post_global_place.tcl), found by this property.
foreach name $channel_flops {
  odb::dbBoolProperty_create [$block findInst $name] vsi_channel_flop 1
}

# SPLIT OF THE SHARED WRITE WORD
# The lanes' result word feeds u_bank1 in channel B and u_bank0 and u_rotation in channel A. Each
# channel gets its own buffer at its east end, so that no net reaches both channels and none has to
# cross the column.
lassign [lmap entry $column {lindex $entry 0}] state bank1 bank0 rotation
set east [expr {[[$rotation getBBox] xMax] + $halo}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sides {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match A_DIN* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {$inst in [list $bank0 $rotation]} {
      dict lappend sides a $iterm
    } elseif {$inst in [list $bank1 $state]} {
      dict lappend sides b $iterm
    }
  }
  if {[dict size $sides] < 2} {
    continue
  }
  dict for {side iterms} $sides {
    set name "[$net getName]_channel_$side"
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set branch [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    set edge [expr {$side eq "a" ? [[$bank0 getBBox] yMax] : [[$bank1 getBBox] yMin]}]
    set row [expr {$side eq "a" ? 1 : -2}]
    set y [expr {[$core yMin] + (($edge - [$core yMin]) / $row_height + $row) * $row_height}]
    $buffer setLocation [expr {$east + ($split % 8) * 8 * $site_width}] [expr {$y + ($split / 8 % 4) * ($side eq "a" ? 1 : -1) * $row_height}]
    $buffer setPlacementStatus PLACED
    odb::dbBoolProperty_create $buffer vsi_channel_flop 1
  }
  incr split
}
utl::info FLW 935 "macros: $split nets split into a branch for each channel"
