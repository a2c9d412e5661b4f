module vsi_channel (input clk, input rst_n, input [31:0] prof_tdata, input prof_tvalid, input prof_tlast,
  output prof_tready, output [31:0] eng_tdata, output eng_tvalid, output eng_tlast, input eng_tready,
  input cfg_valid, input [3:0] cfg_addr, input [15:0] cfg_data, output sts_busy, output sts_dropped,
  output [9:0] sts_pair_cycles, input scan_en, input scan_mode, input [3:0] scan_in, output [3:0] scan_out);
  (* anyseq *) wire [50:0] free;
  assign {prof_tready, eng_tdata, eng_tvalid, eng_tlast, sts_busy, sts_dropped, sts_pair_cycles, scan_out} = {free, 4'b0};
endmodule
