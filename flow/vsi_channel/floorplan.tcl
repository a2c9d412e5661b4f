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
