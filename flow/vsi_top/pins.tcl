set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PROFILE PINS
# Each prof<n> pin goes on the north edge straight above the matching pin of u_chan<n>, on the same layer and track.
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach bterm [$block getBTerms] {
  if {![regexp {^prof(\d)_(.*)$} [$bterm getName] -> index field]} continue
  set iterm [[$block findInst u_chan$index] findITerm prof_$field]
  if {$iterm eq "NULL"} {
    error "u_chan$index has no pin prof_$field for [$bterm getName]"
  }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set width [ord::dbu_to_microns [expr {min([$shape getDX], [$shape getDY])}]]
  lassign [$iterm getAvgXY] found x y
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [ord::dbu_to_microns $x] $die_top] \
    -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
}

# SOUTH PINS
# APB, result stream, clocks, resets and scan share the south edge under the centre region, beside
# u_image rather than under it: the macro blocks Metal1 to Metal4, so a pin under it reached its port
# buffer only round the macro (300.008 fF on res_tdata[3] at 66701b9), and no cell is placed under it
# (macros.tcl). The APB pins take the west side, the result stream, clock, reset and scan the east.
set centre_x0 [ord::dbu_to_microns [[[$block findInst u_chan1] getBBox] xMax]]
set centre_x1 [ord::dbu_to_microns [[[$block findInst u_chan2] getBBox] xMin]]
set image [$block findInst u_image/u_macro]
if {$image eq "NULL"} {
  error "no u_image/u_macro to place the south pins beside"
}
set image_x0 [expr {[ord::dbu_to_microns [[$image getBBox] xMin]] - 4.8}]
set image_x1 [expr {[ord::dbu_to_microns [[$image getBBox] xMax]] + 4.8}]
set west_pins [get_ports {paddr* psel penable pwrite pwdata* prdata* pready pslverr pclk presetn}]
set east_pins [get_ports {res_* clk rst_n scan_*}]
set_io_pin_constraint -pin_names $west_pins -region [format "bottom:%.2f-%.2f" $centre_x0 $image_x0]
set_io_pin_constraint -pin_names $east_pins -region [format "bottom:%.2f-%.2f" $image_x1 $centre_x1]
