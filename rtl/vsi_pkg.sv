// Shared sizes of the Catskill-VSI datapath.
package vsi_pkg;

  // Multiplier lanes per partition: the lane count nearest the planned size whose slot table closes
  parameter int LANES = 3;
  parameter int ROWS_PER_WORD = 4;          // samples in a 64-bit memory word

  // Frame geometry
  parameter int CELLS = 64;
  parameter int ROWS = 64;
  parameter int CHANNELS = 4;
  parameter int PIXELS = 1024;

  // ENGINE NUMBERS
  parameter int SAMPLE_LIMIT = 32767;       // every stored word saturates to +-SAMPLE_LIMIT
  parameter int UNIT = 16384;               // 1.0 in Q1.14
  parameter int ACCUMULATOR_BITS = 40;
  parameter int WRITE_BACK_DELAY = 8;       // cycles from a word's read to its write

  // ENGINE MEMORIES
  parameter logic [1:0] MEMORY_BANK0 = 2'd0;
  parameter logic [1:0] MEMORY_BANK1 = 2'd1;
  parameter logic [1:0] MEMORY_ROTATION = 2'd2;

  // LANE OPERAND AND ACTION CODES
  parameter logic [2:0] Y_CAPTURE = 3'd0;   // same word as x
  parameter logic [2:0] Y_LATE = 3'd1;      // the lane's late y operand
  parameter logic [2:0] Y_COSINE = 3'd2;
  parameter logic [2:0] Y_SINE = 3'd3;
  parameter logic [2:0] Y_ROW = 3'd4;       // new row samples
  parameter logic [2:0] Y_MINUS_SINE = 3'd5;
  parameter logic [2:0] Y_NONE = 3'd7;

  parameter logic [2:0] ACTION_NONE = 3'd0;
  parameter logic [2:0] ACTION_LOAD = 3'd1;
  parameter logic [2:0] ACTION_ADD = 3'd2;
  parameter logic [2:0] ACTION_ROUND = 3'd3;  // round(accumulator + product) into the result

  // Issue patterns of the sequencer. Each lane decodes its own products from the pattern and the
  // slot within it (lane_plan below), so the rows of a word can move between lanes.
  parameter logic [2:0] PATTERN_NONE = 3'd0;
  parameter logic [2:0] PATTERN_ROW = 3'd1;       // new row times V, slots 0 and 1 a word
  parameter logic [2:0] PATTERN_NORMS = 3'd2;     // column norms, slots 0 and 1 a word
  parameter logic [2:0] PATTERN_PROJECT = 3'd3;   // V times the newest samples, slots 0 and 1 a column
  parameter logic [2:0] PATTERN_EMIT = 3'd4;      // rounding of a projection group, slots 0 and 1
  parameter logic [2:0] PATTERN_DOT = 3'd5;       // dot products of a word pair, slots 0 to 3
  parameter logic [2:0] PATTERN_ROTATE = 3'd6;    // rotation of a word pair, slots 0 to 5

  // Sources of the late operands, loaded one cycle before their issue: a stage and a row. The
  // capture stage is the word in the capture flop of the issuing operation, stage n the word
  // captured n cycles earlier, the row stage the new row's samples, and the newest stage the
  // newest window sample of the bank word in the capture flop.
  parameter logic [2:0] FROM_CAPTURE = 3'd0;
  parameter logic [2:0] FROM_STAGE1 = 3'd1;
  parameter logic [2:0] FROM_STAGE2 = 3'd2;
  parameter logic [2:0] FROM_STAGE3 = 3'd3;
  parameter logic [2:0] FROM_ROW = 3'd4;
  parameter logic [2:0] FROM_NEWEST = 3'd5;    // newest window sample of the column in the capture word

  typedef struct packed {
    logic [1:0]  memory;     // capture word that feeds x
    logic [2:0]  pattern;
    logic [2:0]  slot;
    logic        first;      // first word of a sum: accumulators load
    logic        both;       // both words of a rotation return (Jacobi); only p in Gram-Schmidt
    logic        mask;       // y forced to zero
    logic        reduce;     // last product of a dot product
    logic        merge;      // reduced sum goes into the newest row
    logic        emit;       // accumulators hold finished clean samples
    logic        load;       // next rotation's coefficients take effect
    logic [3:0]  row_word;
    logic [11:0] tag;        // memory and address of the word that the round finishes
  } lane_op_t;

  // What one lane does with one operation
  typedef struct packed {
    logic [2:0] action;
    logic [1:0] select;      // accumulator: 0 alpha, 1 beta, 2 gamma
    logic       upper;       // a round goes to row 3 (lane 0) or to the held row (lane 1)
    logic       release_;    // the held row goes to row 0 with this round (lane 1)
    logic       late;        // x from the late operand, else row `lane` of the capture word
    logic [2:0] x_from;      // source of the late x operand, for the next operation
    logic [1:0] x_row;
    logic [2:0] y_source;
    logic [2:0] y_from;      // source of the late y operand, for the next operation
    logic [1:0] y_row;
  } lane_plan_t;

  // The slot tables of three lanes. Lane l takes row l of a capture word directly; row 3, and a
  // row that waits, reaches a lane through the late operands, whose inputs do the row selection.
  // `late`, `y_source` and the action describe this operation; `x_from`, `x_row`, `y_from` and
  // `y_row` name the source that the late operands load for it one cycle earlier.
  function automatic lane_plan_t lane_plan(input int lane, input lane_op_t op);
    lane_plan_t plan;
    logic [2:0] sum;
    sum = op.first ? ACTION_LOAD : ACTION_ADD;
    plan = '0;
    plan.action = ACTION_NONE;
    plan.y_source = Y_NONE;
    case (op.pattern)
      // slot 0: rows 0 to 2 of the word; slot 1: row 3 in lane 0
      // The projection's newest sample comes through the late y operand, whose bank word the
      // sequencer reads one operation ahead.
      PATTERN_ROW, PATTERN_NORMS, PATTERN_PROJECT: begin
        if (op.slot == 3'd0) begin
          plan.action = sum;
          plan.y_source = (op.pattern == PATTERN_ROW) ? Y_ROW
                        : (op.pattern == PATTERN_NORMS) ? Y_CAPTURE : Y_LATE;
          plan.y_from = FROM_NEWEST;
        end else if (lane == 0) begin
          plan.action = (op.pattern == PATTERN_PROJECT) ? sum : ACTION_ADD;
          plan.select = (op.pattern == PATTERN_PROJECT) ? 2'd1 : 2'd0;
          plan.late = 1'b1;
          plan.x_from = FROM_CAPTURE;
          plan.x_row = 2'd3;
          plan.y_source = (op.pattern == PATTERN_NORMS) ? Y_CAPTURE : Y_LATE;
          plan.y_from = (op.pattern == PATTERN_ROW) ? FROM_ROW : FROM_NEWEST;
          plan.y_row = 2'd3;
        end
      end

      // slot 0: rows 1 and 2, and row 3 of lane 0 (beta) into row 3; slot 1: row 0
      PATTERN_EMIT: begin
        if (op.slot == 3'd0) begin
          plan.action = ACTION_ROUND;
          plan.select = (lane == 0) ? 2'd1 : 2'd0;
          plan.upper = lane == 0;
        end else if (lane == 0) begin
          plan.action = ACTION_ROUND;
        end
      end

      // p in the capture flop in slot 0, q in slot 1
      //   slot 0: p*p (alpha)   slot 1: q*q (beta)   slot 2: p*q (gamma)
      //   slot 3: lane 0 p3*p3 (alpha), lane 1 q3*q3 (beta), lane 2 p3*q3 (gamma)
      PATTERN_DOT: begin
        case (op.slot)
          3'd0: begin
            plan.action = sum;
            plan.y_source = Y_CAPTURE;
          end
          3'd1: begin
            plan.action = sum;
            plan.select = 2'd1;
            plan.y_source = Y_CAPTURE;
          end
          3'd2: begin
            plan.action = sum;
            plan.select = 2'd2;
            plan.late = 1'b1;
            plan.x_from = FROM_STAGE1;
            plan.x_row = 2'(lane);
            plan.y_source = Y_LATE;
            plan.y_from = FROM_CAPTURE;
            plan.y_row = 2'(lane);
          end
          3'd3: begin
            plan.action = ACTION_ADD;
            plan.select = 2'(lane);
            plan.late = 1'b1;
            plan.x_from = (lane == 1) ? FROM_STAGE1 : FROM_STAGE2;
            plan.x_row = 2'd3;
            plan.y_source = (lane == 2) ? Y_LATE : Y_CAPTURE;
            plan.y_from = FROM_STAGE1;
            plan.y_row = 2'd3;
          end
          default: begin
          end
        endcase
      end

      // p in the capture flop in slot 0, q in slot 1; p' = c*p - s*q, q' = s*p + c*q
      //   lane 0: c*p0 -s*q0 (row 0)   c*p3 -s*q3 (row 3)   s*p3 c*q3 (row 3)
      //   lane 1: c*p1 -s*q1 (row 1)   s*p1 ... c*q1 (row 1)   s*p0 c*q0 (held row)
      //   lane 2: c*p2 -s*q2 (row 2)   s*p2 ... c*q2 (row 2)
      // New p is whole from slot 3 to the end of slot 6, new q from slot 5; the held row joins it.
      PATTERN_ROTATE: begin
        case (op.slot)
          3'd0: begin
            plan.action = ACTION_LOAD;
            plan.y_source = Y_COSINE;
          end
          3'd1: begin
            plan.action = ACTION_ROUND;
            plan.y_source = Y_MINUS_SINE;
          end
          3'd2: begin
            plan.action = ACTION_LOAD;
            plan.late = 1'b1;
            plan.x_from = FROM_STAGE1;
            plan.x_row = (lane == 0) ? 2'd3 : 2'(lane);
            plan.y_source = (lane == 0) ? Y_COSINE : Y_SINE;
          end
          3'd3: begin
            if (lane == 0) begin
              plan.action = ACTION_ROUND;
              plan.upper = 1'b1;
              plan.late = 1'b1;
              plan.x_from = FROM_STAGE1;
              plan.x_row = 2'd3;
              plan.y_source = Y_MINUS_SINE;
            end else if (lane == 1) begin
              plan.action = ACTION_LOAD;
              plan.select = 2'd1;
              plan.late = 1'b1;
              plan.x_from = FROM_STAGE2;
              plan.x_row = 2'd0;
              plan.y_source = Y_SINE;
            end
          end
          3'd4: begin
            if (lane == 0) begin
              plan.action = ACTION_LOAD;
              plan.select = 2'd1;
              plan.late = 1'b1;
              plan.x_from = FROM_STAGE3;
              plan.x_row = 2'd3;
              plan.y_source = Y_SINE;
            end else if (lane == 1) begin
              plan.action = op.both ? ACTION_ROUND : ACTION_NONE;
              plan.select = 2'd1;
              plan.upper = 1'b1;
              plan.late = 1'b1;
              plan.x_from = FROM_STAGE2;
              plan.x_row = 2'd0;
              plan.y_source = Y_COSINE;
            end
          end
          3'd5: begin
            plan.action = op.both ? ACTION_ROUND : ACTION_NONE;
            plan.select = (lane == 0) ? 2'd1 : 2'd0;
            plan.upper = lane == 0;
            plan.release_ = lane == 1 && op.both;
            plan.late = 1'b1;
            plan.x_from = FROM_STAGE3;
            plan.x_row = (lane == 0) ? 2'd3 : 2'(lane);
            plan.y_source = Y_COSINE;
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
    return plan;
  endfunction

  typedef struct packed {
    logic       bank0;
    logic       bank1;
    logic       rotation;
    logic       write_back;  // rotated word returns WRITE_BACK_DELAY cycles after its read
    logic [8:0] bank_address;
    logic [9:0] rotation_address;
  } read_request_t;

endpackage
