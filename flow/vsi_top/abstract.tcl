set results $::env(TOP_RESULTS)
set views $::env(TOP_VIEWS)
set channel_views $::env(CHANNEL_VIEWS)
file mkdir $views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : ""}]

# TIMING VIEW OF ONE CORNER
if {$corner ne ""} {
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach size {512x64 256x32} {
    read_liberty $srams/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
  }
  read_liberty $channel_views/vsi_channel_$corner.lib
  read_db $results/6_final.odb
  source $platform/setRC.tcl

  # The input drivers are dropped as for the partition, because write_timing_model would add the
  # clock driver to every arc.
  set ::clock_tree_built 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(VSI_SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name vsi_top_$corner -cell_name vsi_top $views/vsi_top_$corner.lib
  exit
}

# LEF ABSTRACT
read_db $results/6_final.odb

# Rule procedures alone, the database is left as routed
namespace eval vsi_rules {
  variable check_only 1
}
source $::env(VSI_RULES)
write_abstract_lef -bloat_occupied_layers $views/vsi_top.stock.lef

# METAL5 OBSTRUCTION BY STRIPS
# The stock writer covers Metal5 with one rectangle, which closes the reserved tracks to the chip, so
# every free track gets a minimum-width strip as in the partition's abstract. The rule counts its
# tracks from the block's y 0, while the LEF is written from the die's lower left corner. The phase is
# the height of the first reserved track above that corner, and the chip has to shift its own reserved
# tracks by it when it is not 0.
set die [[ord::get_db_block] getDieArea]
set origin_y [ord::dbu_to_microns [$die yMin]]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set phase [expr {[lindex [vsi_rules::reserved_offsets $origin_y [expr {$origin_y + $height}]] 0] - $origin_y}]

set strips {}
foreach reserved [vsi_rules::reserved_offsets [expr {$origin_y - $vsi_rules::reserved_pitch}] [expr {$origin_y + $height}]] {
  for {set track 1} {$track <= 4} {incr track} {
    set center [expr {$reserved - $origin_y + $track * $vsi_rules::track_pitch}]
    set low [expr {$center - $vsi_rules::reserved_width / 2}]
    set high [expr {$center + $vsi_rules::reserved_width / 2}]
    if {$low < 0 || $high > $height} {
      continue
    }
    lappend strips [format "      RECT 0.000 %.3f %.3f %.3f ;" $low $width $high]
  }
}

set source [open $views/vsi_top.stock.lef]
set text [read $source]
close $source
set pattern {(\n\s*LAYER Metal5 ;\n)(\s*RECT [^\n]*\n)+}
set count [regsub $pattern $text "\\1[join $strips \n]\n" text]
if {$count != 1} {
  utl::error FLW 951 "abstract: expected one Metal5 obstruction in the stock LEF, found $count"
}
if {$phase > 1e-6} {
  utl::warn FLW 954 [format "abstract: the reserved tracks are %.3f um off the macro origin" $phase]
}
set output [open $views/vsi_top.lef w]
puts -nonewline $output $text
close $output
file delete $views/vsi_top.stock.lef
utl::info FLW 952 [format "abstract: Metal5 track phase %.3f um against the block origin (die at y %.3f um)" $phase $origin_y]
utl::info FLW 953 "abstract: [llength $strips] Metal5 strips between the reserved tracks"
