module ready_check (input logic clean_valid, input logic frame_active, input logic enable,
                    input logic [4:0] step, input logic [6:0] range_cell);
  always_comb assert (!(clean_valid && frame_active && enable && step == 5'd0 && range_cell[6]));
endmodule
bind chan_bandpass ready_check u_ready_check (.clean_valid(clean_valid), .frame_active(frame_active),
  .enable(enable), .step(step), .range_cell(range_cell));

module formal_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] prof_tdata,
  input  logic        prof_tvalid,
  input  logic        prof_tlast,
  input  logic        eng_tready,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data
);
  vsi_channel dut (.clk, .rst_n, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(4'b0), .scan_out(),
    .prof_tdata, .prof_tvalid, .prof_tlast, .prof_tready(), .eng_tdata(), .eng_tvalid(), .eng_tlast(),
    .eng_tready, .cfg_valid, .cfg_addr, .cfg_data, .sts_busy(), .sts_dropped(), .sts_pair_cycles());
endmodule
