set results $::env(CHANNEL_RESULTS)
set abstract [expr {[info exists ::env(CHANNEL_VIEWS)] ? $::env(CHANNEL_VIEWS) : "$::env(CHANNEL_WORK)/abstract"}]
file mkdir $abstract
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : ""}]
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]

# TIMING VIEW OF ONE CORNER
if {$corner ne ""} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach size {1024x64 512x64 64x64} {
    read_liberty $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
  }
  read_db $results/$stage.odb
  source $platform/setRC.tcl

  # The view is written without the input drivers, because write_timing_model adds the clock driver
  # to every arc and the top then reads hold better than it is.
  set ::clock_tree_built [expr {$stage ne "3_place"}]
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(VSI_SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  if {$stage eq "3_place"} {
    estimate_parasitics -placement
  } else {
    set_propagated_clock [all_clocks]
    read_spef $results/$stage.spef
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name vsi_channel_$corner -cell_name vsi_channel $abstract/vsi_channel_$corner.lib
  exit
}

# LEF ABSTRACT
read_db $results/$stage.odb
source $::env(VSI_RULES)
write_abstract_lef -bloat_occupied_layers $abstract/vsi_channel.stock.lef

# METAL5 OBSTRUCTION BY STRIPS
# The stock writer covers Metal5 with one rectangle, which closes the reserved tracks to the chip.
# Each free track gets a minimum-width strip instead, so the router keeps the usual 0.21 um between a
# strip and a wire on a reserved track.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set strips {}
foreach reserved [vsi_rules::reserved_offsets 0.0 $height] {
  for {set track 1} {$track <= 4} {incr track} {
    set center [expr {$reserved + $track * $vsi_rules::track_pitch}]
    set low [expr {$center - $vsi_rules::reserved_width / 2}]
    set high [expr {$center + $vsi_rules::reserved_width / 2}]
    if {$high > $height} {
      continue
    }
    lappend strips [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $high]
  }
}

set source [open $abstract/vsi_channel.stock.lef]
set text [read $source]
close $source
set pattern {(\n\s*LAYER Metal5 ;\n)(\s*RECT [^\n]*\n)+}
set count [regsub $pattern $text "\\1[join $strips \n]\n" text]
if {$count != 1} {
  utl::error FLW 941 "abstract: expected one Metal5 obstruction in the stock LEF, found $count"
}
set output [open $abstract/vsi_channel.lef w]
puts -nonewline $output $text
close $output
file delete $abstract/vsi_channel.stock.lef
utl::info FLW 942 "abstract: [llength $strips] Metal5 strips between the reserved tracks"
