# Port budgets count from the mean clock arrival, so the constraints are read again once the tree
# exists, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(VSI_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TRUNK CELLS OFF THE STRAPS
source [file join [file dirname $::env(VSI_RULES)] trunks.tcl]
vsi_trunks::clear_straps [vsi_trunks::cells [vsi_trunks::nets]]

repair_timing_helper
detailed_placement
check_placement -verbose
