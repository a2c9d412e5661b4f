source [file join $::env(VSI_ROOT) flow common post_global_place.tcl]

# BUFFERS FOR THE STITCHED SCAN INPUTS
# The flow buffers the ports before the chains are stitched, so a scan input of the top's own chains
# reaches its first flop unbuffered. Every data input that does not drive a single port buffer gets one
# here, named as the flow names its own, so that the move below places it at its pin.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports
      || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0
      || ([llength $iterms] == 1 && [regexp {^input\d+$} [[[lindex $iterms 0] getInst] getName]])} {
    continue
  }
  set name input_port$added
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 "port buffers: [$bterm getName] buffered ([llength $iterms] loads)"
  incr added
}

# CLOCK PORT BUFFERS
# Each clock input drives one buffer, moved to its pin below, and the tree starts at that buffer's
# output. In 1.2.2 the clk port net ran 1.2 mm to the tree's root buffer and carried 140 fF of wire:
# the chip's driver sees the view's pin as one lumped capacitance, but the routed net's resistance
# shields most of it, so the view's pin arrival read about 40 ps later than the block's. The view's
# clock-tree tables then had to be moved by that much to stay pessimistic, and read up to 51 ps
# outside the block's register latencies (run of c5b14ec). With the buffer at the pin, the port net is
# a few micrometres long and its lumped capacitance is what any driver sees.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set clock_buffered 0
foreach port_name $clock_ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 955 "clock port buffers: no net on clock port $port_name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    utl::error FLW 955 "clock port buffers: clock port $port_name drives nothing"
  }
  set name clock_port$clock_buffered
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 955 "clock port buffers: $port_name buffered ([llength $iterms] loads)"
  incr clock_buffered
}
global_connect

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
  if {![regexp {^(input|output|input_port|clock_port)\d+$} [$inst getName]] || ![string match sg13g2_buf_* [$master getName]]} {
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

# PORT NETS UNTOUCHED
# Hold repair put its delay cells on the port nets in 1.1, ahead of the port buffers and up to 1.2 mm
# from the pin. With the nets between each data input and its buffer held, the delay cells go behind
# the buffer, and the port's first load stays the buffer at its pin.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports
      && $net ne "NULL" && [llength [$net getITerms]] > 0} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 954 "port buffers: $held input port nets held from repair"
