// Runs the pair-interval registers once more with the hold of measured inverted and checks that the reported
// interval stays the same.
module interval_check (
  input logic       clk,
  input logic       rst_n,
  input logic       row_drain,
  input logic       pairs,
  input logic       pair_start,
  input logic [9:0] interval,
  input logic       report,
  input logic [9:0] pair_cycles
);
  logic [9:0] longest;
  logic       measured;
  logic [9:0] reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      longest <= '0;
      measured <= 1'b0;
      reported <= '0;
    end else if (row_drain) begin
      longest <= '0;
      measured <= 1'b0;
    end else if (pairs) begin
      measured <= pair_start || !measured;
      if (pair_start && measured && interval > longest) begin
        longest <= interval;
      end
      if (report) begin
        reported <= longest;
      end
    end
  end

  always_comb assert (reported == pair_cycles);
endmodule

bind chan_sequencer interval_check u_interval_check (.clk(clk), .rst_n(rst_n), .row_drain(phase == ROW_DRAIN),
  .pairs(phase == PAIRS && jacobi), .pair_start(pair_start), .interval(interval),
  .report(rotate_end && !more_dots && !tail_valid), .pair_cycles(pair_cycles));
