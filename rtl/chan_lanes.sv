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
  output logic [47:0]                       result_tag,      // tag of each row's last load
  output logic [11:0]                       result_age,      // cycles since each row's last load, to 7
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

  // OPERAND STAGES
  // The capture word of the issuing operation, and the same word one, two and three cycles later.
  // Lane l takes row l of the capture word directly. Every other operand reaches a lane through its
  // late operands, loaded one cycle before their issue from a stage and row that the slot table
  // names, so the operand trees of the multipliers keep four and seven terms.
  logic [63:0] common_word;
  logic [63:0] stage1_word;
  logic [63:0] stage2_word;
  logic [63:0] stage3_word;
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
    stage1_word <= common_word;
    stage2_word <= stage1_word;
    stage3_word <= stage2_word;
  end

  assign newest_word = newest_row[5] ? bank1_word : bank0_word;
  assign newest_sample = newest_word[16 * newest_row[1:0] +: 16];

  function automatic logic [15:0] operand(input logic [2:0] from, input logic [1:0] row,
                                          input logic [63:0] capture, input logic [63:0] stage1,
                                          input logic [63:0] stage2, input logic [63:0] stage3,
                                          input logic [63:0] samples, input logic [15:0] newest);
    case (from)
      FROM_CAPTURE: return capture[16 * row +: 16];
      FROM_STAGE1:  return stage1[16 * row +: 16];
      FROM_STAGE2:  return stage2[16 * row +: 16];
      FROM_STAGE3:  return stage3[16 * row +: 16];
      FROM_ROW:     return samples[16 * row +: 16];
      default:      return newest;
    endcase
  endfunction

  // STAGE CONTROL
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
  logic [LANES-1:0]    round_load;    // second stage rounds into the lane's own row
  logic [LANES-1:0]    round_upper;   // second stage rounds into row 3 (lane 0) or the held row (lane 1)
  logic [LANES-1:0]    round_release; // the held row goes to row 0 (lane 1)
  logic signed [15:0]  rounded [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [8:0]  y_low;
    logic signed [7:0]  y_high;
    logic signed [24:0] partial_low;
    logic signed [23:0] partial_high;

    // The lane's plan for the next operation and for the issuing one
    lane_plan_t plan_next;
    lane_plan_t plan;

    assign plan_next = lane_plan(lane, op_next);
    assign plan = lane_plan(lane, op);

    // Late operands: the row selection sits at their inputs, a cycle ahead of the issue.
    logic signed [15:0] late_x;
    logic signed [15:0] late_y;

    always_ff @(posedge clk) begin
      late_x <= operand(plan_next.x_from, plan_next.x_row, common_word, stage1_word, stage2_word,
                        stage3_word, row_samples, newest_sample);
      late_y <= operand(plan_next.y_from, plan_next.y_row, common_word, stage1_word, stage2_word,
                        stage3_word, row_samples, newest_sample);
    end

    // Operand choices are decoded a cycle early into one-hot flops per lane,
    // which keeps the decode and its fanout out of the multiplier stage.
    logic [2:0] x_choice;       // bank 0, bank 1, rotation
    logic       x_late;
    logic [5:0] y_choice;       // capture, late, cosine, sine, row, minus sine

    always_ff @(posedge clk) begin
      x_choice[0] <= !plan_next.late && op_next.memory == MEMORY_BANK0;
      x_choice[1] <= !plan_next.late && op_next.memory == MEMORY_BANK1;
      x_choice[2] <= !plan_next.late && op_next.memory != MEMORY_BANK0 && op_next.memory != MEMORY_BANK1;
      x_late <= plan_next.late;
      for (int source = 0; source < 6; source++) begin
        y_choice[source] <= !op_next.mask && plan_next.y_source == 3'(source);
      end
    end

    always_comb begin
      x = (bank0_word[16 * lane +: 16] & {16{x_choice[0]}})
        | (bank1_word[16 * lane +: 16] & {16{x_choice[1]}})
        | (rotation_word[16 * lane +: 16] & {16{x_choice[2]}})
        | (late_x & {16{x_late}});
      y = (x & {16{y_choice[Y_CAPTURE]}})
        | (late_y & {16{y_choice[Y_LATE]}})
        | (cosine & {16{y_choice[Y_COSINE]}})
        | (sine & {16{y_choice[Y_SINE]}})
        | (minus_sine & {16{y_choice[Y_MINUS_SINE]}})
        | (row_samples[16 * lane +: 16] & {16{y_choice[Y_ROW]}});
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
    logic round;
    logic upper;
    logic release_;
    logic accumulate;

    assign accumulate = plan.action == ACTION_LOAD || plan.action == ACTION_ADD;

    always_ff @(posedge clk) begin
      use_alpha <= plan.select == 2'd0 && plan.action != ACTION_LOAD;
      use_beta <= plan.select == 2'd1 && plan.action != ACTION_LOAD;
      use_gamma <= plan.select == 2'd2 && plan.action != ACTION_LOAD;
      write_alpha <= plan.select == 2'd0 && accumulate;
      write_beta <= plan.select == 2'd1 && accumulate;
      write_gamma <= plan.select == 2'd2 && accumulate;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        round <= 1'b0;
        upper <= 1'b0;
        release_ <= 1'b0;
      end else begin
        round <= plan.action == ACTION_ROUND;
        upper <= plan.action == ACTION_ROUND && plan.upper;
        release_ <= plan.release_;
      end
    end

    // second stage: one carry-save sum of the base, both partial products and the rounding constant
    logic signed [W-1:0] base;
    logic signed [W-1:0] constant;
    logic signed [W-1:0] sum;

    always_comb begin
      base = (alpha[lane] & {W{use_alpha}}) | (beta[lane] & {W{use_beta}}) | (gamma[lane] & {W{use_gamma}});
      constant = round ? W'(8192) : '0;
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

    assign round_load[lane] = round && !upper;
    assign round_upper[lane] = upper;
    assign round_release[lane] = release_;
    assign rounded[lane] = saturate(sum >>> 14);
  end

  // RESULT REGISTER
  // Row l takes lane l's rounds; row 3 takes lane 0's upper rounds. Lane 1's upper round waits in
  // the held row, which joins row 0 with lane 1's release. Each row keeps the tag and the age of
  // its last load, for the write-slot assertion of the engine.
  logic signed [15:0] held_row;
  logic [11:0]        held_tag;
  logic [3:0]         row_load;
  logic [15:0]        row_next [ROWS_PER_WORD];

  always_comb begin
    for (int row = 0; row < ROWS_PER_WORD; row++) begin
      row_load[row] = 1'b0;
      row_next[row] = result[16 * row +: 16];
      if (preset) begin
        row_load[row] = 1'b1;
        row_next[row] = preset_word[16 * row +: 16];
      end else if (merge_3) begin
        row_load[row] = 1'b1;
        row_next[row] = (newest_row[1:0] == 2'(row)) ? round_saturate(total_alpha) : newest_word[16 * row +: 16];
      end
    end
    if (!preset && !merge_3) begin
      if (round_load[0]) begin
        row_load[0] = 1'b1;
        row_next[0] = rounded[0];
      end else if (round_release[1]) begin
        row_load[0] = 1'b1;
        row_next[0] = held_row;
      end
      if (round_load[1]) begin
        row_load[1] = 1'b1;
        row_next[1] = rounded[1];
      end
      if (round_load[2]) begin
        row_load[2] = 1'b1;
        row_next[2] = rounded[2];
      end
      if (round_upper[0]) begin
        row_load[3] = 1'b1;
        row_next[3] = rounded[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS_PER_WORD; row++) begin
      if (row_load[row]) begin
        result[16 * row +: 16] <= row_next[row];
      end
    end
    if (round_upper[1]) begin
      held_row <= rounded[1];
      held_tag <= tag_1;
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
    lane_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total = lane_total + lane_word[lane];
    end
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

  // RESULT TAGS
  // The tag of a row is the word that its last load belongs to, its age the cycles since.
  logic [11:0] row_tag [ROWS_PER_WORD];
  logic [2:0]  row_age [ROWS_PER_WORD];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < ROWS_PER_WORD; row++) begin
        row_age[row] <= 3'd7;
      end
    end else begin
      for (int row = 0; row < ROWS_PER_WORD; row++) begin
        if (row_load[row]) begin
          row_age[row] <= '0;
        end else if (row_age[row] != 3'd7) begin
          row_age[row] <= row_age[row] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS_PER_WORD; row++) begin
      if (merge_3) begin
        row_tag[row] <= total_tag;
      end else if (row == 0 && !round_load[0] && round_release[1]) begin
        row_tag[row] <= held_tag;
      end else if (row_load[row]) begin
        row_tag[row] <= tag_1;
      end
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS_PER_WORD; row++) begin
      result_tag[12 * row +: 12] = row_tag[row];
      result_age[3 * row +: 3] = row_age[row];
    end
  end

  assign merge_write = merge_3;
  assign merge_tag = total_tag;

endmodule
