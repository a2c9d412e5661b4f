// Multiplier lanes of the engine, with accumulators, rounding and the lane sum.
module chan_lanes
  import vsi_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  lane_op_t                          op_next,         // one cycle before issue
  input  lane_op_t                          op,              // issue stage
  input  logic [63:0]                       bank0_word,      // capture flops
  input  logic [63:0]                       bank1_word,
  input  logic [63:0]                       rotation_word,
  input  logic [63:0]                       row_samples,
  input  logic signed [15:0]                cosine,
  input  logic signed [15:0]                sine,
  input  logic signed [15:0]                minus_sine,
  input  logic [5:0]                        newest_row,      // window row of the newest sample
  input  logic                              preset,          // load preset_word into the result
  input  logic [63:0]                       preset_word,
  output logic [63:0]                       result,          // data-in word of every memory
  output logic [11:0]                       result_tag,
  output logic [1:0]                        result_age,      // cycles since the result was loaded
  output logic                              merge_write,
  output logic [11:0]                       merge_tag,
  output logic signed [ACCUMULATOR_BITS-1:0] total_alpha,
  output logic signed [ACCUMULATOR_BITS-1:0] total_beta,
  output logic signed [ACCUMULATOR_BITS-1:0] total_gamma,
  output logic                              total_valid,
  output logic [11:0]                       total_tag,
  output logic                              emit_valid,
  output logic [63:0]                       emit_samples
);

  localparam int W = ACCUMULATOR_BITS;

  function automatic logic signed [15:0] saturate(input logic signed [W-1:0] value);
    if (value > W'(SAMPLE_LIMIT)) begin
      return 16'(SAMPLE_LIMIT);
    end
    if (value < -W'(SAMPLE_LIMIT)) begin
      return -16'(SAMPLE_LIMIT);
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] round_saturate(input logic signed [W-1:0] value);
    return saturate((value + W'(8192)) >>> 14);
  endfunction

  // OPERAND WORDS
  logic [63:0] common_word;
  logic [63:0] previous_word;
  logic [63:0] delayed_word;
  logic [63:0] newest_word;
  logic signed [15:0] newest_sample;

  always_comb begin
    case (op.memory)
      MEMORY_BANK0: common_word = bank0_word;
      MEMORY_BANK1: common_word = bank1_word;
      default:      common_word = rotation_word;
    endcase
  end

  always_ff @(posedge clk) begin
    previous_word <= common_word;
    delayed_word <= previous_word;
  end

  assign newest_word = newest_row[5] ? bank1_word : bank0_word;
  assign newest_sample = newest_word[16 * newest_row[1:0] +: 16];

  // STAGE CONTROL
  logic [2:0]  action_1;
  logic        reduce_1;
  logic        merge_1;
  logic        emit_1;
  logic [11:0] tag_1;
  logic        reduce_2;
  logic        reduce_3;
  logic        reduce_4;
  logic        merge_2;
  logic        merge_3;
  logic        emit_2;
  logic [11:0] tag_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      action_1 <= ACTION_NONE;
      reduce_1 <= 1'b0;
      merge_1 <= 1'b0;
      emit_1 <= 1'b0;
      reduce_2 <= 1'b0;
      reduce_3 <= 1'b0;
      reduce_4 <= 1'b0;
      merge_2 <= 1'b0;
      merge_3 <= 1'b0;
      emit_2 <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      action_1 <= op.action;
      reduce_1 <= op.reduce;
      merge_1 <= op.merge;
      emit_1 <= op.emit;
      reduce_2 <= reduce_1;
      merge_2 <= reduce_1 & merge_1;
      merge_3 <= merge_2;
      emit_2 <= emit_1;
      reduce_3 <= reduce_2;
      reduce_4 <= reduce_3;
      total_valid <= reduce_4;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= op.tag;
    tag_2 <= tag_1;
  end

  // LANES
  logic signed [W-1:0] alpha [LANES];
  logic signed [W-1:0] beta [LANES];
  logic signed [W-1:0] gamma [LANES];
  logic [LANES-1:0]    round_load;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [8:0]  y_low;
    logic signed [7:0]  y_high;
    logic signed [24:0] partial_low;
    logic signed [23:0] partial_high;

    // Operand choices are decoded a cycle early into one-hot flops per lane,
    // which keeps the decode and its fanout out of the multiplier stage.
    logic [2:0] x_choice;       // bank 0, bank 1, rotation
    logic       x_late;
    logic [6:0] y_choice;       // capture, previous, cosine, sine, minus sine, row, newest

    always_ff @(posedge clk) begin
      x_choice[0] <= !op_next.delayed && op_next.memory == MEMORY_BANK0;
      x_choice[1] <= !op_next.delayed && op_next.memory == MEMORY_BANK1;
      x_choice[2] <= !op_next.delayed && op_next.memory != MEMORY_BANK0 && op_next.memory != MEMORY_BANK1;
      x_late <= op_next.delayed;
      for (int source = 0; source < 7; source++) begin
        y_choice[source] <= !op_next.mask && op_next.y_source == 3'(source);
      end
    end

    always_comb begin
      x = (bank0_word[16 * lane +: 16] & {16{x_choice[0]}})
        | (bank1_word[16 * lane +: 16] & {16{x_choice[1]}})
        | (rotation_word[16 * lane +: 16] & {16{x_choice[2]}})
        | (delayed_word[16 * lane +: 16] & {16{x_late}});
      y = (x & {16{y_choice[Y_CAPTURE]}})
        | (previous_word[16 * lane +: 16] & {16{y_choice[Y_PREVIOUS]}})
        | (cosine & {16{y_choice[Y_COSINE]}})
        | (sine & {16{y_choice[Y_SINE]}})
        | (minus_sine & {16{y_choice[Y_MINUS_SINE]}})
        | (row_samples[16 * lane +: 16] & {16{y_choice[Y_ROW]}})
        | (newest_sample & {16{y_choice[Y_NEWEST]}});
    end

    // first stage: two 16x8 partial products
    assign y_low = {1'b0, y[7:0]};
    assign y_high = y[15:8];

    always_ff @(posedge clk) begin
      partial_low <= x * y_low;
      partial_high <= x * y_high;
    end

    // Each lane keeps its own decoded copy of the accumulator choice, to keep
    // the select off the second stage's critical path and its fanout low.
    logic use_alpha;
    logic use_beta;
    logic use_gamma;
    logic write_alpha;
    logic write_beta;
    logic write_gamma;
    logic accumulate;

    assign accumulate = op.action == ACTION_LOAD || op.action == ACTION_ADD;

    always_ff @(posedge clk) begin
      use_alpha <= (op.select == 2'd0 || op.select == 2'd3) && op.action != ACTION_LOAD;
      use_beta <= op.select == 2'd1 && op.action != ACTION_LOAD;
      use_gamma <= op.select == 2'd2 && op.action != ACTION_LOAD;
      write_alpha <= (op.select == 2'd0 || op.select == 2'd3) && accumulate;
      write_beta <= op.select == 2'd1 && accumulate;
      write_gamma <= op.select == 2'd2 && accumulate;
    end

    // second stage: one carry-save sum of the base, both partial products and the rounding constant
    logic signed [W-1:0] base;
    logic signed [W-1:0] constant;
    logic signed [W-1:0] sum;

    always_comb begin
      base = (alpha[lane] & {W{use_alpha}}) | (beta[lane] & {W{use_beta}}) | (gamma[lane] & {W{use_gamma}});
      constant = (action_1 == ACTION_ROUND) ? W'(8192) : '0;
      sum = base + (W'(partial_high) <<< 8) + W'(partial_low) + constant;
    end

    always_ff @(posedge clk) begin
      if (write_alpha) begin
        alpha[lane] <= sum;
      end
      if (write_beta) begin
        beta[lane] <= sum;
      end
      if (write_gamma) begin
        gamma[lane] <= sum;
      end
    end

    assign round_load[lane] = action_1 == ACTION_ROUND;

    always_ff @(posedge clk) begin
      if (preset) begin
        result[16 * lane +: 16] <= preset_word[16 * lane +: 16];
      end else if (merge_3) begin
        if (newest_row[1:0] == 2'(lane)) begin
          result[16 * lane +: 16] <= round_saturate(total_alpha);
        end else begin
          result[16 * lane +: 16] <= newest_word[16 * lane +: 16];
        end
      end else if (round_load[lane]) begin
        result[16 * lane +: 16] <= saturate(sum >>> 14);
      end
    end

  end

  // A rounding operation with a masked operand puts the finished samples into the result.
  assign emit_valid = emit_2;
  assign emit_samples = result;

  // LANE SUM
  // One adder sums the lanes' alpha, beta and gamma in turn. Alpha goes first
  // because the next rotation reloads it two cycles after the last product.
  logic signed [W-1:0] lane_word [LANES];
  logic signed [W-1:0] lane_total;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reduce_3) begin
        lane_word[lane] = beta[lane];
      end else if (reduce_4) begin
        lane_word[lane] = gamma[lane];
      end else begin
        lane_word[lane] = alpha[lane];
      end
    end
    lane_total = lane_word[0] + lane_word[1] + lane_word[2] + lane_word[3];
  end

  always_ff @(posedge clk) begin
    if (reduce_2) begin
      total_alpha <= lane_total;
      total_tag <= tag_2;
    end
    if (reduce_3) begin
      total_beta <= lane_total;
    end
    if (reduce_4) begin
      total_gamma <= lane_total;
    end
  end

  // RESULT TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_age <= 2'd3;
    end else if (round_load[0] || merge_3 || preset) begin
      result_age <= '0;
    end else if (result_age != 2'd3) begin
      result_age <= result_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_3) begin
      result_tag <= total_tag;
    end else if (round_load[0]) begin
      result_tag <= tag_1;
    end
  end

  assign merge_write = merge_3;
  assign merge_tag = total_tag;

endmodule
