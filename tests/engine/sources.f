rtl/vsi_pkg.sv
rtl/vsi_clock_gate.sv
rtl/vsi_sram_512x64.sv
rtl/vsi_sram_1024x64.sv
rtl/chan_lanes.sv
rtl/chan_cordic.sv
rtl/chan_coefficient.sv
rtl/chan_window.sv
rtl/chan_rotation_memory.sv
rtl/chan_sequencer.sv
rtl/chan_project.sv
rtl/chan_engine.sv
