# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift mode holds both test controls high, so the flops shift through their scan inputs and the
# macros are disabled.
set_case_analysis 1 [get_ports scan_mode]
# See scan_mode above.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Profile stream, through the top's input buffer and strip wire
set profile_in [get_ports {prof_tdata[*] prof_tvalid prof_tlast}]
set_input_delay {*}$outside -max 4.5 $profile_in
set_input_delay {*}$outside -min 0.0 $profile_in
set_output_delay {*}$outside -max 4.5 [get_ports prof_tready]
set_output_delay {*}$outside -min 0.0 [get_ports prof_tready]

# Links to the top's register slices
set link_in [get_ports {eng_tready cfg_valid cfg_addr[*] cfg_data[*]}]
set link_out [get_ports {eng_tdata[*] eng_tvalid eng_tlast sts_*}]
set_input_delay {*}$outside -max 5.0 $link_in
set_input_delay {*}$outside -min 0.0 $link_in
set_output_delay {*}$outside -max 5.0 $link_out
set_output_delay {*}$outside -min 0.0 $link_out

# Scan ports, a quarter of the shift period each side
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# In shift mode rst_n passes the synchronizer and reaches every flop from the tester, which holds it
# steady while shifting. Its delay is bounded without clock latency to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# See the bound above.
set_false_path -hold -from [get_ports rst_n]
