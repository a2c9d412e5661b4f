source [file join $::env(VSI_ROOT) flow common post_global_place.tcl]

# PORT BUFFERS AT THEIR PINS
# At 66701b9 the south pins lay under u_image, whose logic is above it, and global placement left
# their port buffers up to 470 um from the pins, beyond the macro. Each port net then carried that wire: an output
# buffer (sg13g2_buf_1) drove 300.008 fF against its 300 fF limit, and the long wire between res_tready
# and its buffer made the top's timing view read that port's setup up to 0.035 ns better than the
# block (a view's constraint does not follow the slew that the driver gives such a wire). Each port
# buffer is moved to the row nearest its pin, so the port nets stay short and the long wires are
# inner nets, which repair_design buffers after this step; detailed placement legalizes the moves.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![regexp {^(input|output)\d+$} [$inst getName]] || ![string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$pin_box xCenter] - [$master getWidth] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  if {[$pin_box yCenter] < ([$core yMin] + [$core yMax]) / 2} {
    set y [$core yMin]
  } else {
    set y [expr {[$core yMax] - [$master getHeight]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  utl::error FLW 951 "port buffers: no port buffer found to move"
}
utl::info FLW 952 "port buffers: $moved moved to the row nearest their pin"
