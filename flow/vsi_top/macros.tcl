set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

proc snap {value grid} {
  return [format %.2f [expr {round($value / $grid) * $grid}]]
}

proc keep_out {block dbu x0 y0 x1 y1} {
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# PARTITIONS
# West to east: partition 0, channel, partition 1, centre region, partition 2, channel, partition 3.
set channel 20.16
set corridor 94.5
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vsi_channel" && [regexp {u_chan(\d)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
if {[dict size $partitions] != 4} {
  error "expected four vsi_channel instances u_chan0 to u_chan3, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# x on the 0.48 um Metal2/Metal4 pitch, y on the 2.1 um reserved-track period
set partition_y [expr {ceil(($core_y0 + $corridor) / 2.1 - 1e-6) * 2.1}]
set partition_x [list \
  $core_x0 \
  [expr {$core_x0 + $partition_width + $channel}] \
  [expr {$core_x1 - 2 * $partition_width - $channel}] \
  [expr {$core_x1 - $partition_width}]]
dict for {index inst} $partitions {
  set x [snap [lindex $partition_x $index] 0.48]
  place_macro -macro_name [$inst getName] -location [list $x [snap $partition_y 2.1]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

set partition_top [expr {$partition_y + $partition_height}]
foreach index {0 2} {
  set x [expr {[snap [lindex $partition_x $index] 0.48] + $partition_width}]
  keep_out $block $dbu $x $partition_y [expr {$x + $channel}] $partition_top
}

# CENTRE MACROS
# u_table looks down and u_integ up onto the back-projection band between them. u_image sits at the foot of
# the centre, looking up onto a second band that joins the first beside the narrower u_integ.
set centre_x0 [expr {[snap [lindex $partition_x 1] 0.48] + $partition_width}]
set centre_x1 [snap [lindex $partition_x 2] 0.48]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {(u_table|u_integ|u_image)/} [$inst getName] -> unit]} {
    dict set memories $unit $inst
  }
}
if {[dict size $memories] != 3} {
  error "expected the SRAMs of u_table, u_integ and u_image, found [dict keys $memories]"
}

proc memory_size {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [memory_size [dict get $memories u_table] $dbu] table_width table_height
lassign [memory_size [dict get $memories u_integ] $dbu] integ_width integ_height
lassign [memory_size [dict get $memories u_image] $dbu] image_width image_height

# The lower band gets two thirds of the free height, because integration, peaks, result stream and registers
# all settle there next to the links and the south pins. The band under u_table holds little more than its
# read capture.
set free_height [expr {$partition_height - $table_height - $integ_height - $image_height}]
set lower_band [expr {0.65 * $free_height}]
set placements [list \
  u_image [list $image_width $partition_y MX] \
  u_integ [list $integ_width [expr {$partition_y + $image_height + $lower_band}] MX] \
  u_table [list $table_width [expr {$partition_top - $table_height}] R0]]
set halo 4.8
foreach {unit placement} $placements {
  lassign $placement width y orientation
  set inst [dict get $memories $unit]
  set x [snap [expr {($centre_x0 + $centre_x1 - $width) / 2}] 0.48]
  set y [snap $y 0.42]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lassign [memory_size $inst $dbu] width height
  keep_out $block $dbu [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x + $width + $halo}] [expr {$y + $height + $halo}]

  # Under u_image, between the core's foot and its keep-out, a cell reaches the logic above only around
  # the macro, which blocks Metal1 to Metal4 and leaves Metal5 east-west. Cells there got wires that the
  # estimates do not see (a fanout buffer of the last ECO pass drove 318 fF round the macro and missed
  # setup by 1.19 ns, 7fa5c07), so global placement keeps out of the strip by a soft blockage; the
  # south pins sit beside the macro (pins.tcl), and wires still pass under it. With a hard blockage there
  # (b4452fa) global routing of the top stopped on GRT-0183 after 30 rounds against overflow. With the soft one, 68 cells stay
  # in the strip after the tree (27 port buffers, the rest from repair and legalization), and global
  # routing ends without overflow after 2 rounds.
  if {$unit eq "u_image"} {
    set strip [odb::dbBlockage_create $block [expr {round(($x - $halo) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
      [expr {round(($x + $width + $halo) * $dbu)}] [expr {round(($y - $halo) * $dbu)}]]
    $strip setSoft
  }
}
