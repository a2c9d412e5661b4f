module formal_engine
  import vsi_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        clear_start,
  input logic        frame_start,
  input logic [3:0]  sweeps,
  input logic [1:0]  components,
  input logic [63:0] row_samples,
  input logic        clean_ready
);
  chan_engine dut (.clk, .rst_n, .scan_en(1'b0), .enable, .clear_start, .clear_done(), .frame_start, .sweeps,
    .components, .row_word(), .row_samples, .row_release(), .clean_valid(), .clean_sample(), .clean_ready,
    .busy(), .pair_cycles());

  // RESET AT START
  // Flops start from any value, and the first cycle is in reset.
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // CLOCK GATES
  // Once every flop steps on the solver's clock, clk reaches only the gate latches. Holding it low makes
  // each latch pass its enable straight through, as it does in the low phase before a real edge.
  always_comb assume (!clk);
endmodule
