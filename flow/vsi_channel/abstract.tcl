set results $::env(CHANNEL_RESULTS)
set abstract [expr {[info exists ::env(CHANNEL_VIEWS)] ? $::env(CHANNEL_VIEWS) : "$::env(CHANNEL_WORK)/abstract"}]
file mkdir $abstract
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]

# The timing views are measured by scripts/timing_view.tcl (flow.mk, channel-views).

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
