# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.6 [get_clocks pclk]

# MODE
# Functional use holds both scan controls low, so the scan multiplexers and reset bypasses are static.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# PROFILE STREAMS
set profile_inputs [get_ports {prof*_tdata[*] prof*_tvalid prof*_tlast}]
set_input_delay {*}$core_clock -max 4.0 $profile_inputs
set_input_delay {*}$core_clock -min 0.0 $profile_inputs
set_output_delay {*}$core_clock -max 4.0 [get_ports prof*_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports prof*_tready]

# RESULT STREAM
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser}]
set_output_delay {*}$core_clock -max 5.0 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_input_delay {*}$core_clock -max 5.0 [get_ports res_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_tready]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# SCAN
# Chain 3 holds the pclk flops, every other chain is on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 3} continue
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 5.0 [get_ports {scan_in[3]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$apb_clock -max 5.0 [get_ports {scan_out[3]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[3]}]

# RESETS
# Both resets assert asynchronously and are released through a two-flop synchronizer in their own domain,
# so they have no input delay. The bound makes an assertion reach every reset pin within one cycle of its clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# Every path between clk and pclk is part of the APB bridge's four-phase handshake. Request and acknowledge pass
# two-flop synchronizers, and address and data are held until the far side answers. The bound keeps the data
# within one clk cycle of its request, which the synchronizers cover, and a hold check has no meaning there.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
