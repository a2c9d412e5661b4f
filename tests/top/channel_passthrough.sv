// Test double of the channel partition that passes each profile beat through as an energy beat.
module vsi_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [31:0] prof_tdata,
  input  logic        prof_tvalid,
  input  logic        prof_tlast,
  output logic        prof_tready,
  output logic [31:0] eng_tdata,
  output logic        eng_tvalid,
  output logic        eng_tlast,
  input  logic        eng_tready,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  output logic        sts_busy,
  output logic        sts_dropped,
  output logic [9:0]  sts_pair_cycles
);

  assign eng_tdata = prof_tdata;
  assign eng_tvalid = prof_tvalid;
  assign eng_tlast = prof_tlast;
  assign prof_tready = eng_tready;
  assign sts_busy = 1'b0;
  assign sts_dropped = 1'b0;
  assign sts_pair_cycles = '0;
  assign scan_out = '0;

endmodule
