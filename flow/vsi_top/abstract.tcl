set results $::env(TOP_RESULTS)
set views $::env(TOP_VIEWS)
file mkdir $views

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
