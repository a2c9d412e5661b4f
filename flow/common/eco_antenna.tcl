# Antenna repair after the ECO's route. Where a net still breaks an antenna rule, diodes are put in
# and legalized, access points are computed for them and the database goes back to eco_route.tcl.
# The last round, or a clean database, gets its fillers and becomes the ECO's result.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_routed.sdc
namespace eval vsi_rules { variable check_only 1 }
source $::env(VSI_RULES)
source [file join [file dirname $::env(VSI_RULES)] trunks.tcl]
set block [ord::get_db_block]
set round $::env(ECO_ANTENNA_ROUND)

# DIODES
if {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  foreach net [vsi_trunks::nets] {
    $net setDoNotTouch 1
  }
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  repair_antennas

  # New diodes are legalized with the padding, every other cell locked.
  vsi_rules::apply_padding
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [vsi_trunks::nets] {
    $net setDoNotTouch 0
  }
  utl::info FLW 948 "eco antennas, round $round: [expr {[llength [$block getInsts]] - [dict size $placed]}] diodes"

  set access_args {}
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_eco_placed.sdc
  exit
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL AND SUPPLIES
# Padding is counted before the fillers, which would otherwise count as neighbours.
set misses [vsi_rules::unpadded_instances]
utl::info FLW 944 "eco: [llength $misses] padded cells without a free site"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
