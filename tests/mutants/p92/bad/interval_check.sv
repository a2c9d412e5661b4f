// Runs the pair-interval registers once more with the hold of measured inverted and checks that the reported
// interval stays the same.
module interval_check (
  input logic       clk,
  input logic       rst_n,
  input logic       row_drain,
  input logic       pairs,         // PAIRS phase of a sweep
  input logic       other_phase,
  input logic       dotting,
  input logic       waiting,
  input logic       rotating,
  input logic       more_dots,
  input logic       head_valid,
  input logic       tail_valid,
  input logic [4:0] word,
  input logic [2:0] cycle,
  input logic [3:0] sweep,
  input logic [3:0] sweep_limit,
  input logic [5:0] round,
  input logic [4:0] position,
  input logic       pair_start,
  input logic [9:0] interval,
  input logic       measured,
  input logic [9:0] longest,
  input logic       report,
  input logic [9:0] pair_cycles
);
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

  // MUTANT COPY
  logic [9:0] mutant_longest;
  logic       mutant_measured;
  logic [9:0] mutant_reported;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_longest <= '0;
      mutant_measured <= 1'b0;
      mutant_reported <= '0;
    end else if (row_drain) begin
      mutant_longest <= '0;
      mutant_measured <= 1'b0;
    end else if (pairs) begin
      mutant_measured <= pair_start || !mutant_measured;
      if (pair_start && mutant_measured && interval > mutant_longest) begin
        mutant_longest <= interval;
      end
      if (report) begin
        mutant_reported <= mutant_longest;
      end
    end
  end

  always_comb assert (mutant_reported == pair_cycles);

  // PAIR SCHEDULE
  // A pair's dot takes 64 cycles and its rotation 192. The single cycle of WAIT rests on the rotation's
  // coefficients being ready by then, which the engine proves separately. dotted counts the pairs whose dot
  // has ended, and started adds the pair being dotted once its first cycle is past.
  logic        pair_begin;
  logic [15:0] dotted;
  logic [15:0] started;
  logic [9:0]  expected_interval;
  logic [9:0]  expected_longest;
  logic [9:0]  expected_mutant;

  assign pair_begin = dotting && word == 5'd0 && cycle == 3'd0;
  assign dotted = 16'(sweep) * 16'd2016 + 16'(round) * 16'd32 + 16'(position);
  assign started = dotted + 16'(dotting && !pair_begin);

  always_comb begin
    if (pair_begin) begin
      expected_interval = (dotted == 16'd0) ? 10'd0 : (dotted == 16'd1) ? 10'd64 : 10'd257;
    end else if (dotting) begin
      expected_interval = 10'd4 * 10'(word) + 10'(cycle);
    end else if (waiting) begin
      expected_interval = 10'd64;
    end else begin
      expected_interval = 10'd65 + 10'd6 * 10'(word) + 10'(cycle);
    end
    // the RTL takes the 64 at the second start, the mutant only the 257 at the third
    expected_longest = (started <= 16'd1) ? 10'd0 : (started == 16'd2) ? 10'd64 : 10'd257;
    expected_mutant = (started <= 16'd2) ? 10'd0 : 10'd257;
  end

  // LEMMAS
  always_comb begin
    assert (dotting || waiting || rotating);
    assert (!other_phase || !head_valid && !tail_valid);
    assert (measured || interval == 10'd0 && longest == 10'd0 && !mutant_measured && mutant_longest == 10'd0);
    if (pairs && more_dots) begin
      assert (round != 6'd63 && sweep <= sweep_limit - 4'd1);
      assert (!dotting || !cycle[2] && !word[4] && !tail_valid && head_valid == (dotted != 16'd0));
      assert (dotting || head_valid && tail_valid && dotted >= 16'd2);
      assert (!rotating || cycle <= 3'd5);
      assert (interval == expected_interval);
      assert (longest == expected_longest && mutant_longest == expected_longest);
      assert (measured == (started != 16'd0));
      assert (!measured || mutant_measured == interval[0]);
    end
    if (pairs && !more_dots) begin
      assert (!dotting && head_valid && measured);
      assert (longest == 10'd257 && mutant_longest == 10'd257);
    end
  end
endmodule

bind chan_sequencer interval_check u_interval_check (.clk(clk), .rst_n(rst_n), .row_drain(phase == ROW_DRAIN),
  .pairs(phase == PAIRS && jacobi), .other_phase(phase != PAIRS), .dotting(step == DOT), .waiting(step == WAIT),
  .rotating(step == ROTATE), .more_dots(more_dots), .head_valid(head_valid), .tail_valid(tail_valid),
  .word(word), .cycle(cycle), .sweep(sweep), .sweep_limit(sweep_limit), .round(round), .position(position),
  .pair_start(pair_start), .interval(interval), .measured(measured), .longest(longest),
  .report(rotate_end && !more_dots && !tail_valid), .pair_cycles(pair_cycles));
