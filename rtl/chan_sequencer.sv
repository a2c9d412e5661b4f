// Frame steps, column-pair order and memory slot schedule of the engine.
module chan_sequencer
  import vsi_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,
  input  logic          clear_start,
  output logic          clear_done,
  input  logic          frame_start,
  input  logic [3:0]    sweeps,
  input  logic [1:0]    components,
  output logic          busy,
  output logic          row_release,
  output logic [9:0]    pair_cycles,
  output logic          datapath_enable,   // clock gate enable of the datapath
  output logic          flush,
  output read_request_t request,
  output lane_op_t      op,
  output logic          preset,
  output logic [63:0]   preset_word,
  output logic          clear_bank_write,
  output logic [8:0]    clear_bank_address,
  output logic          clear_rotation_write,
  output logic [9:0]    clear_rotation_address,
  output logic          jacobi,
  output logic          norms_start,
  output logic [5:0]    newest_row,
  input  logic          coefficient_ready,
  input  logic          emit_valid,
  input  logic          leading_ready,
  input  logic [5:0]    leading0,
  input  logic [5:0]    leading1,
  input  logic [5:0]    leading2,
  input  logic          output_empty,
  input  logic          output_done
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    CLEAR_DRAIN,
    ROW,
    ROW_DRAIN,
    PAIRS,
    SWITCH,
    NORMS,
    NORMS_WAIT,
    PROJECT_WAIT,
    PROJECT,
    PROJECT_ROUND,
    FINISH
  } phase_t;

  typedef enum logic [1:0] {
    DOT,
    WAIT,
    ROTATE
  } task_t;

  phase_t     phase;
  task_t      step;
  logic [4:0] word;         // memory word pair within a task
  logic [2:0] cycle;        // cycle within a word pair
  logic       half;         // second operation of a word or column: row 3 in lane 0
  logic [9:0] count;        // clear word, or column and word of the other phases
  logic [9:0] bank_count;
  logic [3:0] drain;
  logic [3:0] tail;
  logic [5:0] slot;         // window row of the new sample
  logic [3:0] sweep_limit;
  logic [1:0] component_limit;
  logic       in_flight;

  // Jacobi pair order: round r pairs (r, 63) and (r - i, r + i) mod 63.
  logic [3:0] sweep;
  logic [5:0] round;
  logic [4:0] position;
  logic [5:0] lower;
  logic [5:0] upper;

  // Gram-Schmidt pair order
  logic [5:0] pivot;
  logic [5:0] target;

  // Rotation queue
  logic       head_valid;
  logic [5:0] head_p;
  logic [5:0] head_q;
  logic       head_both;
  logic       tail_valid;
  logic [5:0] tail_p;
  logic [5:0] tail_q;
  logic       tail_both;
  logic       more_dots;

  // Pair interval
  logic [9:0] interval;
  logic [9:0] longest;
  logic       measured;

  assign newest_row = slot;

  // CURRENT DOT PAIR
  logic [5:0] dot_p;
  logic [5:0] dot_q;
  logic       normalize;

  always_comb begin
    if (jacobi) begin
      dot_p = (position == 5'd0) ? round : lower;
      dot_q = (position == 5'd0) ? 6'd63 : upper;
    end else begin
      dot_p = pivot;
      dot_q = target;
    end
  end

  assign normalize = !jacobi && pivot == target;

  function automatic logic [5:0] decrement(input logic [5:0] value);
    return (value == 6'd0) ? 6'd62 : value - 6'd1;
  endfunction

  function automatic logic [5:0] increment(input logic [5:0] value);
    return (value == 6'd62) ? 6'd0 : value + 6'd1;
  endfunction

  // KERNEL EVENTS
  logic dot_last;
  logic rotate_last;
  logic rotate_end;
  logic pair_start;

  assign dot_last = word == 5'd15 && cycle == 3'd3;
  assign rotate_last = word == 5'd31 && cycle == 3'd5;
  assign rotate_end = phase == PAIRS && step == ROTATE && rotate_last;
  assign pair_start = phase == PAIRS && step == DOT && jacobi && word == 5'd0 && cycle == 3'd0;

  logic last_dot_pair;

  always_comb begin
    if (jacobi) begin
      last_dot_pair = sweep == sweep_limit - 4'd1 && round == 6'd62 && position == 5'd31;
    end else begin
      last_dot_pair = pivot == 6'd63;
    end
  end

  // Leading columns are left out of the projection.
  logic [5:0] project_column;
  logic       leading;

  assign project_column = count[5:0];
  assign leading = project_column == leading0
                 || (component_limit >= 2'd2 && project_column == leading1)
                 || (component_limit == 2'd3 && project_column == leading2);

  // PHASES
  logic abandon;

  assign abandon = !enable;
  assign flush = abandon || clear_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= DOT;
      word <= '0;
      cycle <= '0;
      half <= 1'b0;
      count <= '0;
      bank_count <= '0;
      drain <= '0;
      slot <= '0;
      sweep_limit <= 4'd1;
      component_limit <= 2'd1;
      in_flight <= 1'b0;
      jacobi <= 1'b1;
      sweep <= '0;
      round <= '0;
      position <= '0;
      lower <= '0;
      upper <= '0;
      pivot <= '0;
      target <= '0;
      head_valid <= 1'b0;
      head_p <= '0;
      head_q <= '0;
      head_both <= 1'b0;
      tail_valid <= 1'b0;
      tail_p <= '0;
      tail_q <= '0;
      tail_both <= 1'b0;
      more_dots <= 1'b0;
      clear_done <= 1'b0;
      busy <= 1'b0;
      row_release <= 1'b0;
    end else if (abandon) begin
      phase <= IDLE;
      busy <= 1'b0;
      row_release <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_flight <= 1'b0;
    end else if (clear_start) begin
      phase <= CLEAR;
      count <= '0;
      bank_count <= '0;
      clear_done <= 1'b0;
      busy <= 1'b0;
      row_release <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      in_flight <= 1'b0;
      slot <= '0;
    end else begin
      row_release <= 1'b0;
      case (phase)
        IDLE: begin
          if (frame_start) begin
            phase <= ROW;
            busy <= 1'b1;
            count <= '0;
            half <= 1'b0;
            sweep_limit <= sweeps;
            component_limit <= components;
          end
        end

        CLEAR: begin
          count <= count + 10'd1;
          if (preset_word == '0 && !bank_count[9]) begin
            bank_count <= bank_count + 10'd1;
          end
          if (count == 10'd1023) begin
            phase <= CLEAR_DRAIN;
          end
        end

        CLEAR_DRAIN: begin
          phase <= IDLE;
          clear_done <= 1'b1;
        end

        // column in count[9:4], rotation word in count[3:0], two operations a word
        ROW: begin
          half <= !half;
          if (half) begin
            count <= count + 10'd1;
            if (count == 10'd1023) begin
              phase <= ROW_DRAIN;
              drain <= '0;
            end
          end
        end

        ROW_DRAIN: begin
          drain <= drain + 4'd1;
          if (drain == 4'd15) begin
            row_release <= 1'b1;
            phase <= PAIRS;
            step <= DOT;
            word <= '0;
            cycle <= '0;
            jacobi <= 1'b1;
            sweep <= '0;
            round <= '0;
            position <= '0;
            lower <= '0;
            upper <= '0;
            more_dots <= 1'b1;
          end
        end

        PAIRS: begin
          case (step)
            DOT: begin
              if (dot_last) begin
                word <= '0;
                cycle <= '0;

                // queue the pair for its rotation
                if (head_valid) begin
                  tail_valid <= 1'b1;
                  tail_p <= jacobi ? dot_p : dot_q;
                  tail_q <= jacobi ? dot_q : dot_p;
                  tail_both <= jacobi;
                end else begin
                  head_valid <= 1'b1;
                  head_p <= jacobi ? dot_p : dot_q;
                  head_q <= jacobi ? dot_q : dot_p;
                  head_both <= jacobi;
                end

                // next pair
                more_dots <= !last_dot_pair;
                if (jacobi) begin
                  if (position == 5'd31) begin
                    position <= '0;
                    if (round == 6'd62) begin
                      round <= '0;
                      sweep <= sweep + 4'd1;
                      lower <= '0;
                      upper <= '0;
                    end else begin
                      round <= round + 6'd1;
                      lower <= round + 6'd1;
                      upper <= round + 6'd1;
                    end
                  end else begin
                    position <= position + 5'd1;
                    lower <= decrement(lower);
                    upper <= increment(upper);
                  end
                end else begin
                  if (target == 6'd63) begin
                    pivot <= pivot + 6'd1;
                    target <= pivot + 6'd1;
                  end else begin
                    target <= target + 6'd1;
                  end
                end

                // Sweeps keep one pair dotted ahead, so the CORDIC overlaps a rotation.
                if (!jacobi || head_valid || last_dot_pair) begin
                  step <= WAIT;
                end
              end else if (cycle == 3'd3) begin
                cycle <= '0;
                word <= word + 5'd1;
              end else begin
                cycle <= cycle + 3'd1;
              end
            end

            WAIT: begin
              if (coefficient_ready) begin
                step <= ROTATE;
                word <= '0;
                cycle <= '0;
              end
            end

            default: begin
              if (cycle == 3'd5) begin
                cycle <= '0;
                word <= word + 5'd1;
              end else begin
                cycle <= cycle + 3'd1;
              end
              if (rotate_last) begin
                word <= '0;
                head_valid <= tail_valid;
                head_p <= tail_p;
                head_q <= tail_q;
                head_both <= tail_both;
                tail_valid <= 1'b0;
                if (more_dots) begin
                  step <= DOT;
                end else if (tail_valid) begin
                  step <= WAIT;
                end else if (jacobi) begin
                  phase <= SWITCH;
                  drain <= '0;
                end else begin
                  phase <= NORMS;
                  count <= '0;
                  half <= 1'b0;
                end
              end
            end
          endcase
        end

        // The last sweep rotation still writes V back, so Gram-Schmidt reads wait for it.
        SWITCH: begin
          drain <= drain + 4'd1;
          if (drain == 4'd7) begin
            phase <= PAIRS;
            step <= DOT;
            jacobi <= 1'b0;
            pivot <= '0;
            target <= '0;
            more_dots <= 1'b1;
          end
        end

        // column in count[9:4], bank word in count[3:0], two operations a word
        NORMS: begin
          half <= !half;
          if (half) begin
            count <= count + 10'd1;
            if (count == 10'd1023) begin
              phase <= NORMS_WAIT;
            end
          end
        end

        NORMS_WAIT: begin
          if (leading_ready) begin
            phase <= PROJECT_WAIT;
            count <= '0;
          end
        end

        // rotation word group in count[9:6], column in count[5:0]
        PROJECT_WAIT: begin
          if (output_empty && !in_flight) begin
            phase <= PROJECT;
            half <= 1'b0;
          end
        end

        // two operations a column, then two rounding operations
        PROJECT: begin
          half <= !half;
          if (half) begin
            count <= count + 10'd1;
            if (count[5:0] == 6'd63) begin
              phase <= PROJECT_ROUND;
            end
          end
        end

        PROJECT_ROUND: begin
          half <= !half;
          if (half) begin
            in_flight <= 1'b1;
            if (count == 10'd0) begin
              phase <= FINISH;
            end else begin
              phase <= PROJECT_WAIT;
            end
          end
        end

        FINISH: begin
          if (output_done) begin
            phase <= IDLE;
            busy <= 1'b0;
            slot <= slot + 6'd1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase

      if (emit_valid) begin
        in_flight <= 1'b0;
      end
    end
  end

  assign norms_start = phase == NORMS && count == '0;

  // PAIR INTERVAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
      longest <= '0;
      measured <= 1'b0;
      pair_cycles <= '0;
    end else if (phase == ROW_DRAIN) begin
      interval <= '0;
      longest <= '0;
      measured <= 1'b0;
    end else if (phase == PAIRS && jacobi) begin
      if (pair_start) begin
        interval <= 10'd1;
        measured <= 1'b1;
        if (measured && interval > longest) begin
          longest <= interval;
        end
      end else if (interval != 10'd1023) begin
        interval <= interval + 10'd1;
      end
      if (rotate_end && !more_dots && !tail_valid) begin
        pair_cycles <= longest;
      end
    end
  end

  // CLOCK GATE ENABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (phase != IDLE) begin
      tail <= 4'd15;
    end else if (tail != '0) begin
      tail <= tail - 4'd1;
    end
  end

  assign datapath_enable = phase != IDLE || tail != '0 || clear_start || frame_start;

  // CLEAR WRITES
  logic [5:0] clear_column;
  logic [3:0] clear_group;

  assign clear_column = count[9:4];
  assign clear_group = count[3:0];

  always_comb begin
    for (int row = 0; row < ROWS_PER_WORD; row++) begin
      if ({clear_group, 2'(row)} == clear_column) begin
        preset_word[16 * row +: 16] = 16'(UNIT);
      end else begin
        preset_word[16 * row +: 16] = '0;
      end
    end
  end

  assign preset = phase == CLEAR;
  assign clear_rotation_write = phase == CLEAR;
  assign clear_rotation_address = count;
  assign clear_bank_write = phase == CLEAR && preset_word == '0 && !bank_count[9];
  assign clear_bank_address = bank_count[8:0];

  // READ REQUESTS AND LANE OPERATIONS
  logic       word_bank;
  logic [1:0] dot_memory;
  logic [1:0] rotate_memory;

  assign word_bank = word[3];
  assign dot_memory = jacobi ? (word[3] ? MEMORY_BANK1 : MEMORY_BANK0) : MEMORY_ROTATION;
  assign rotate_memory = word[4] ? MEMORY_ROTATION : (word[0] ? MEMORY_BANK1 : MEMORY_BANK0);

  always_comb begin
    request = '0;
    op = '0;
    op.pattern = PATTERN_NONE;

    case (phase)
      // Slot 0 reads a word of V and multiplies rows 0 to 2, slot 1 row 3.
      ROW: begin
        request.rotation = !half;
        request.rotation_address = count;
        op.memory = MEMORY_ROTATION;
        op.pattern = PATTERN_ROW;
        op.slot = {2'b00, half};
        op.first = count[3:0] == 4'd0;
        op.row_word = count[3:0];
        if (count[3:0] == 4'd15 && half) begin
          request.bank0 = !slot[5];
          request.bank1 = slot[5];
          request.bank_address = {count[9:4], slot[4:2]};
          op.reduce = 1'b1;
          op.merge = 1'b1;
          op.tag = {slot[5] ? MEMORY_BANK1 : MEMORY_BANK0, 1'b0, count[9:4], slot[4:2]};
        end
      end

      PAIRS: begin
        if (step == DOT) begin
          // p and q of one bank (Jacobi) or of V (Gram-Schmidt) in cycles 0 and 1 of 4
          op.memory = dot_memory;
          op.pattern = PATTERN_DOT;
          op.slot = cycle;
          op.first = word == 5'd0;
          if (cycle == 3'd3) begin
            op.reduce = word == 5'd15;
            op.tag = {2'b11, 9'd0, normalize};
          end else if (cycle[2:1] == 2'b00) begin
            if (jacobi) begin
              request.bank0 = !word_bank;
              request.bank1 = word_bank;
              request.bank_address = {(cycle == 3'd0) ? dot_p : dot_q, word[2:0]};
            end else begin
              request.rotation = 1'b1;
              request.rotation_address = {(cycle == 3'd0) ? dot_p : dot_q, word[3:0]};
            end
          end
        end else if (step == ROTATE) begin
          // p and q in cycles 0 and 1 of 6; each returns 8 cycles after its read
          op.memory = rotate_memory;
          op.pattern = PATTERN_ROTATE;
          op.slot = cycle;
          op.both = head_both;
          op.load = word == 5'd0 && cycle == 3'd0;
          if (cycle[2:1] == 2'b00) begin
            request.bank0 = rotate_memory == MEMORY_BANK0;
            request.bank1 = rotate_memory == MEMORY_BANK1;
            request.rotation = rotate_memory == MEMORY_ROTATION;
            request.write_back = (cycle == 3'd0) || head_both;
            request.bank_address = {(cycle == 3'd0) ? head_p : head_q, word[3:1]};
            request.rotation_address = {(cycle == 3'd0) ? head_p : head_q, word[3:0]};
          end
          // Rows 0 to 2 of the new p round in slot 1 and row 3 in slot 3. The new q rounds in
          // slot 5, its row 0 in slot 4 into the held row.
          if (cycle == 3'd1 || cycle == 3'd3) begin
            op.tag = word[4] ? {MEMORY_ROTATION, head_p, word[3:0]}
                             : {rotate_memory, 1'b0, head_p, word[3:1]};
          end else if (cycle == 3'd4 || cycle == 3'd5) begin
            op.tag = word[4] ? {MEMORY_ROTATION, head_q, word[3:0]}
                             : {rotate_memory, 1'b0, head_q, word[3:1]};
          end
        end
      end

      // Slot 0 reads a bank word and squares rows 0 to 2, slot 1 row 3.
      NORMS: begin
        request.bank0 = !count[3] && !half;
        request.bank1 = count[3] && !half;
        request.bank_address = {count[9:4], count[2:0]};
        op.memory = count[3] ? MEMORY_BANK1 : MEMORY_BANK0;
        op.pattern = PATTERN_NORMS;
        op.slot = {2'b00, half};
        op.first = count[3:0] == 4'd0;
        if (count[3:0] == 4'd15 && half) begin
          op.reduce = 1'b1;
          op.tag = {2'b10, 4'd0, count[9:4]};
        end
      end

      // Slot 0 reads a word of V and the newest sample's bank word of its column, slot 1 the bank
      // word of the next column, which the lanes take one operation ahead.
      PROJECT: begin
        request.rotation = !half;
        request.rotation_address = {count[5:0], count[9:6]};
        request.bank0 = !slot[5];
        request.bank1 = slot[5];
        request.bank_address = {count[5:0] + 6'(half), slot[4:2]};
        op.memory = MEMORY_ROTATION;
        op.pattern = PATTERN_PROJECT;
        op.slot = {2'b00, half};
        op.mask = leading;
        op.first = count[5:0] == 6'd0;
      end

      // The bank word of column 0 for the first operation of a group
      PROJECT_WAIT: begin
        request.bank0 = !slot[5];
        request.bank1 = slot[5];
        request.bank_address = {6'd0, slot[4:2]};
      end

      // Slot 0 rounds rows 1 to 3, slot 1 row 0 and emits the group.
      PROJECT_ROUND: begin
        op.memory = MEMORY_ROTATION;
        op.pattern = PATTERN_EMIT;
        op.slot = {2'b00, half};
        op.mask = 1'b1;
        op.emit = half;
      end

      default: begin
      end
    endcase
  end

endmodule
