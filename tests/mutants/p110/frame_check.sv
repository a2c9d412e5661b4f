// Frame invariants of the partition that make the band-pass ready check inductive.
module frame_check (
  input logic       engine_enable,
  input logic [2:0] mode,            // ingest
  input logic [6:0] clear_count,
  input logic       clear_done,
  input logic       frame_active,    // band-pass
  input logic [4:0] step,
  input logic [6:0] range_cell,
  input logic       eng_tvalid,
  input logic       eng_tlast,
  input logic [3:0] phase,           // sequencer
  input logic [9:0] count,
  input logic [3:0] tail,
  input logic       in_flight,
  input logic       row_release,
  input logic       launch_emit,     // emit on its way to the project
  input logic       access_emit,
  input logic       issue_emit,
  input logic       lane_emit,
  input logic       emit_valid,
  input logic       clean_valid,     // project
  input logic [2:0] buffered_count,
  input logic [6:0] taken,
  input logic       output_done
);
  // STATE CODES
  localparam logic [2:0] CLEAR = 3'd0;
  localparam logic [2:0] DISABLED = 3'd1;
  localparam logic [2:0] SYNC = 3'd2;
  localparam logic [2:0] FILL = 3'd3;
  localparam logic [2:0] HOLD = 3'd4;
  localparam logic [2:0] UPDATE = 3'd5;
  localparam logic [2:0] RELEASE = 3'd6;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] ENGINE_CLEAR = 4'd1;
  localparam logic [3:0] CLEAR_DRAIN = 4'd2;
  localparam logic [3:0] ROW = 4'd3;
  localparam logic [3:0] ROW_DRAIN = 4'd4;
  localparam logic [3:0] PAIRS = 4'd5;
  localparam logic [3:0] NORMS_WAIT = 4'd8;
  localparam logic [3:0] PROJECT_WAIT = 4'd9;
  localparam logic [3:0] PROJECT = 4'd10;
  localparam logic [3:0] PROJECT_ROUND = 4'd11;
  localparam logic [3:0] FINISH = 4'd12;

  // SAMPLE ACCOUNT
  // Every group that reaches the project holds four samples. Those taken by the band-pass so far in the
  // frame are its loaded energies plus the one in its pipeline.
  logic       engine_clear;
  logic       projecting;
  logic       quiet;
  logic [6:0] handshakes;
  logic [2:0] emits;
  logic [3:0] previous_group;
  logic [4:0] groups;
  logic [7:0] delivered;

  assign engine_clear = phase == ENGINE_CLEAR || phase == CLEAR_DRAIN;
  assign projecting = phase >= PROJECT_WAIT && phase <= FINISH;
  assign quiet = !clean_valid && buffered_count == '0 && taken == '0 && !output_done && !in_flight
              && !launch_emit && !access_emit && !issue_emit && !lane_emit && !emit_valid;
  assign handshakes = range_cell + 7'(step != '0);
  assign emits = 3'(launch_emit) + 3'(access_emit) + 3'(issue_emit) + 3'(lane_emit) + 3'(emit_valid);

  // PROJECT_ROUND has already moved count on to the next group.
  assign previous_group = count[9:6] - 4'd1;

  always_comb begin
    case (phase)
      PROJECT_ROUND: groups = 5'(previous_group);
      FINISH:        groups = 5'd16;
      default:       groups = 5'(count[9:6]);
    endcase
  end

  assign delivered = 8'd4 * (8'(groups) - 8'(emits));

  // INGEST
  always_comb begin
    assert (mode <= RELEASE && clear_count <= 7'd64);
    assert (mode != DISABLED || !engine_enable);
    assert (mode == DISABLED || mode == CLEAR || engine_enable);
    assert (mode != CLEAR || clear_count == '0 || engine_enable);
    assert (mode != CLEAR && mode != UPDATE || !frame_active);
    if (mode == CLEAR && clear_count <= 7'd8) begin
      assert (phase == IDLE && 8'(tail) + 8'(clear_count) <= 8'd15);
    end
    if (mode == CLEAR && clear_count > 7'd8) begin
      assert (quiet && (engine_clear || phase == IDLE) && engine_clear == !clear_done);
    end
    if (mode == RELEASE && engine_enable) begin
      assert (frame_active && (phase == ROW || phase == ROW_DRAIN || phase == PAIRS && row_release));
    end
    if ((mode == SYNC || mode == FILL || mode == HOLD || mode == UPDATE) && !frame_active) begin
      assert (phase == IDLE && quiet);
    end
  end

  // SEQUENCER AND EMIT PIPELINE
  always_comb begin
    assert (phase <= FINISH);
    assert (!engine_clear || mode == CLEAR && clear_count > 7'd8);
    assert (!engine_enable || phase == IDLE || engine_clear || frame_active);
    assert (phase != IDLE || !launch_emit && !access_emit && !issue_emit);
    assert (phase != IDLE || tail > 4'd14 || !lane_emit);
    assert (phase != IDLE || tail > 4'd13 || !emit_valid);
    assert (!row_release || phase == PAIRS);
  end

  // BAND-PASS
  always_comb begin
    assert (range_cell <= 7'd64 && step <= 5'd16 && (!range_cell[6] || step == '0));
    assert (eng_tvalid || !eng_tlast);
    assert (!eng_tvalid || range_cell != '0 && (range_cell == 7'd64) == eng_tlast);
    if (!frame_active && engine_enable) begin
      assert (step == '0 && !eng_tvalid && (range_cell == '0 || range_cell == 7'd64));
    end
  end

  // FRAME
  always_comb begin
    if (frame_active && engine_enable) begin
      if (phase >= ROW && phase <= NORMS_WAIT) begin
        assert (handshakes == '0 && quiet);
      end
      if (projecting) begin
        assert (emits <= 3'd1 && in_flight == (emits != '0));
        assert (emits == '0 || !clean_valid && (phase == PROJECT_WAIT || phase == FINISH));
        assert (!clean_valid || phase == PROJECT_WAIT || phase == FINISH);
        assert (phase == PROJECT || count[5:0] == '0);
        assert (phase != FINISH || count == '0);
        assert (buffered_count <= 3'd3 && (clean_valid || buffered_count == '0));
        assert (delivered == 8'(handshakes) + 8'(clean_valid) + 8'(buffered_count));
        assert (taken == 7'(handshakes[5:0]));
        assert (output_done == (phase == FINISH && handshakes == 7'd64));
      end
      if (phase == IDLE) begin
        assert (handshakes == 7'd64 && quiet);
      end
    end
  end
endmodule
