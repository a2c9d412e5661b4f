# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# METAL5 PHASE
# Metal5 straps are 1.26 um wide and centred between two reserved tracks (y = k x 2.1 um + 1.05 um), which leaves
# 0.32 um to a minimum wire on either side. The offset counts from the grid's lower edge to the first strap's centre,
# and half of every pitch below is a multiple of 2.1 um, so both nets stay in phase.
set strap_width 1.26
proc strap_offset {base} {
  set centre [expr {ceil(($base - 1.05) / 2.1 - 1e-6) * 2.1 + 1.05}]
  return [format %.3f [expr {$centre - $base}]]
}
set block [ord::get_db_block]

# TOP GRID
# Rails reach TopMetal1 through Metal4 and Metal5 straps, never by a stack straight through Metal5, because three
# rails in five sit too close to a reserved track for a via landing.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 1.2 -pitch 50.4 -offset 10.0
add_pdn_stripe -grid top -layer Metal5 -width $strap_width -pitch 25.2 \
  -offset [strap_offset [ord::dbu_to_microns [[$block getCoreArea] yMin]]]
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Each partition brings its own grid up to TopMetal1 block pins, so the top only lands TopMetal2 on them.
define_pdn_grid -name partitions -macro -cells vsi_channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# The SRAMs' supply pins run upright on Metal4, and VDD! covers only the 38.8 um periphery next to the pin
# edge. A VDD strap every 25.2 um still crosses it, and a denser grid leaves no free Metal5 track over the
# macro for the wires that pass it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "vsi_channel"} continue
  set grid [string map {/ _} [$inst getName]]
  define_pdn_grid -name $grid -macro -instances [$inst getName] -grid_over_boundary -voltage_domains CORE -halo 0
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch 25.2 \
    -offset [strap_offset [ord::dbu_to_microns [[$inst getBBox] yMin]]]
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
