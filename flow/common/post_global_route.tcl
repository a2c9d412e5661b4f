# ANTENNAS
# The stock step checks placement right after its diodes and stops on a padding miss beside one. The
# diodes are put in here instead, and placement is legalized with the padding before the check.
global_route -start_incremental
repair_antennas -iterations 5
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
