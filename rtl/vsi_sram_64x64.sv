// Single-port 64x64 SRAM wrapper with whole-word writes and BIST tied off.
module vsi_sram_64x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          enable,     // access this cycle
  input  logic          write,      // write when enabled, else read
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan shift must not disturb the array, so the macro is disabled while scan_en is high.
  logic macro_enable;
  assign macro_enable = enable & ~scan_en;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({6{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

endmodule
