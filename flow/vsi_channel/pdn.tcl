# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# METAL5 PHASE
# Every Metal5 strap is 1.26 um wide and centred between two reserved tracks (y = k x 2.1 um + 1.05 um),
# which leaves 0.32 um to a wire on either reserved track. pdngen counts the offset from the grid's lower
# edge to the strap's centre line.
set strap_width 1.26
proc strap_offset {base} {
  set first [expr {ceil(($base - 1.05) / 2.1 - 1e-6) * 2.1 + 1.05}]
  return [format %.3f [expr {$first - $base}]]
}

set block [ord::get_db_block]
set core_low [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# CORE GRID
# Rails reach Metal5 through Metal4 straps, so every Metal5 landing lies inside a strap and away from
# the reserved tracks, whatever track a rail falls on.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -spacing 24.0 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch 50.4 -spacing [expr {25.2 - $strap_width}] \
  -offset [expr {[strap_offset $core_low] + 6.3}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -spacing 23.0 -offset 24.0
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The SRAMs' supply pins run upright on Metal4. VDD! covers only the 38.8 um periphery next to the pin
# edge, so a VDD strap every 25.2 um is needed to cross it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set grid [string map {. _ / _} $name]
  set macro_low [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set pattern "^[string map {. {\.}} $name]\$"             ;# instance names are matched as regular expressions
  define_pdn_grid -name $grid -macro -instances $pattern -grid_over_boundary -voltage_domains CORE -halo 0
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch 25.2 -spacing [expr {12.6 - $strap_width}] \
    -offset [strap_offset $macro_low]
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
