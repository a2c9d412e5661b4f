module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [9:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [9:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
  (* anyseq *) wire [63:0] data;
  assign A_DOUT = data;
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
  (* anyseq *) wire [63:0] data;
  assign A_DOUT = data;
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [5:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM);
  (* anyseq *) wire [63:0] data;
  assign A_DOUT = data;
endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR,
  input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM);
  (* anyseq *) wire [31:0] data;
  assign A_DOUT = data;
endmodule
