# TRUNKS FIRST
# The clock trunks are routed alone before any other net, while every trunk pin still has room for a
# straight via stack to Metal4. Global routing has already kept their guides on Metal4 and Metal5.
# The other nets are marked special and lose their guides for this route, so that the router leaves
# them alone, and the guides are read back afterwards.
#
# Each pass is a session of its own between global and detailed routing, because the router keeps
# the design that it first read in a session: the global route's session would route without the
# window obstructions, and a second route in one session stops on pins that the first one skipped
# (DRT-0300). The first pass routes every trunk. The second routes again only the trunks that still
# leave a pin's stack on Metal2 or Metal3 (pins of two nets whose windows merge), with the good
# trunks fixed and windows around the rerouted nets' pins alone. Both write the global route's
# database again. The ECO runs the second pass on its own database (TRUNK_ROUTE_STAGE) for a net that
# its clock buffers turned into a trunk.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(TRUNK_ROUTE_STAGE)] ? $::env(TRUNK_ROUTE_STAGE) : "5_1_grt"}]
load_design $stage.odb $stage.sdc
namespace eval vsi_rules { variable check_only 1 }
source $::env(VSI_RULES)
source [file join [file dirname $::env(VSI_RULES)] trunks.tcl]
set block [ord::get_db_block]
set trunk_nets [vsi_trunks::nets]
set pass $::env(TRUNK_ROUTE_PASS)

# NETS TO ROUTE
if {$pass == 1} {
  # A database whose trunks are all routed and clean is left as it is, so that the stage can run again.
  if {[llength [vsi_trunks::stray_nets $trunk_nets 0.5]] == 0} {
    utl::info FLW 979 "trunks first: every trunk is routed and clean, nothing to do"
    exit
  }
  set route_nets $trunk_nets
} else {
  set route_nets [vsi_trunks::stray_nets $trunk_nets 0.5]
}
utl::info FLW 976 "trunks first, pass $pass: [llength $route_nets] of [llength $trunk_nets] trunk nets to route"
if {[llength $route_nets] == 0} {
  exit
}
set routed {}
foreach net $route_nets {
  dict set routed [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
set kept [lmap net $trunk_nets {expr {[dict exists $routed [$net getName]] ? [continue] : $net}}]

# OTHER NETS HELD BACK
set guides $::env(RESULTS_DIR)/${stage}_all.guide
write_guides $guides
vsi_trunks::freeze $kept
set parked {}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]]} {
    continue
  }
  $net clearGuides
  if {![$net isSpecial]} {
    $net setSpecial
    lappend parked $net
  }
}
utl::info FLW 971 "trunks first, pass $pass: [llength $parked] nets held back, [llength $kept] trunks fixed"

# ROUTE
# Pin access is taken from the global route, since the router crashes writing new access points
# for the held-back nets (dbITerm::setAccessPoint).
set windows [vsi_trunks::block_lower_layers $route_nets $vsi_trunks::pin_window]
detailed_route -no_pin_access -output_drc $::env(REPORTS_DIR)/5_1_trunks_$pass.rpt \
  -droute_end_iter $::env(TRUNK_ROUTE_END_ITERATION) -verbose 1

# RESTORE
foreach obstruction $windows {
  odb::dbObstruction_destroy $obstruction
}
vsi_trunks::thaw $kept
foreach net $parked {
  $net clearSpecial
}
read_guides $guides
set stray [vsi_trunks::stray_nets $trunk_nets 0.5]
utl::info FLW 977 "trunks first, pass $pass: [llength $stray] trunk nets with wire on Metal1 to Metal3 away from their pins"
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
