# The ECO's detailed route runs in a session of its own, with the clock trunks held as fixed special
# wires, so that the router's repairs cannot move them off Metal4 and Metal5. The access points come
# from the session before, since the router cannot compute them with special nets present. Antenna
# repair follows in its own session (eco_antenna.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
namespace eval vsi_rules { variable check_only 1 }
source $::env(VSI_RULES)
source [file join [file dirname $::env(VSI_RULES)] trunks.tcl]

# TRUNKS HELD
set guides $::env(RESULTS_DIR)/6_eco_route_all.guide
write_guides $guides
set trunk_nets [vsi_trunks::nets]
vsi_trunks::freeze $trunk_nets

# ROUTE
set route_args [list -no_pin_access -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# TRUNKS RELEASED
vsi_trunks::thaw $trunk_nets
read_guides $guides
set stray [vsi_trunks::stray_nets $trunk_nets 0.5]
utl::info FLW 947 "eco route: [llength $stray] trunk nets with wire on Metal1 to Metal3 away from their pins"

orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_routed.sdc
