# TRUNKS HELD
# The trunks were routed first, at the end of global routing. They are fixed for this route, so that
# the router's repairs cannot move them off Metal4 and Metal5. Holding them drops their guides, which
# are read back afterwards: without them the ECO's incremental global route left three trunk nets
# that it had ripped unrouted.
namespace eval vsi_rules { variable check_only 1 }
source $::env(VSI_RULES)
source [file join [file dirname $::env(VSI_RULES)] trunks.tcl]
set ::vsi_trunk_guides $::env(RESULTS_DIR)/5_2_route_all.guide
write_guides $::vsi_trunk_guides
set ::vsi_trunk_nets [vsi_trunks::nets]
vsi_trunks::freeze $::vsi_trunk_nets
