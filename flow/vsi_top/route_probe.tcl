source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VSI_ROOT)/constraints/vsi_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(VSI_RULES)

# A look at congestion and long wires before the clock tree, without repair. Nothing is written back.
global_route -congestion_report_file $::env(REPORTS_DIR)/route_probe_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -sort_by_slack -format end -group_path_count 20 \
  > $::env(REPORTS_DIR)/route_probe_timing.rpt
report_checks -path_delay max -corner slow -sort_by_slack -fields {slew cap fanout} -digits 3 \
  >> $::env(REPORTS_DIR)/route_probe_timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
