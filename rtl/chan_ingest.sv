// Profile ingest with framing, clearing, moving target indication and the row register.
module chan_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable_next,
  output logic        engine_enable,
  output logic        config_sample,
  input  logic [3:0]  mti_shift,
  input  logic [4:0]  input_shift,

  input  logic [31:0] prof_tdata,
  input  logic        prof_tvalid,
  input  logic        prof_tlast,
  output logic        prof_tready,

  output logic        clear_start,
  input  logic        clear_done,
  output logic        frame_start,
  input  logic [3:0]  row_word,
  output logic [63:0] row_samples,
  input  logic        row_release,

  input  logic        frame_active,   // band-pass owns u_state
  input  logic        frame_done,     // 64th energy beat taken

  output logic        state_request,
  output logic        state_write,
  output logic [5:0]  state_addr,
  output logic [63:0] state_wdata,
  input  logic [63:0] state_rdata,

  output logic        sts_busy,
  output logic        sts_dropped
);

  typedef enum logic [2:0] {
    CLEAR,
    DISABLED,
    SYNC,
    FILL,
    HOLD,
    UPDATE,
    RELEASE
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [5:0]  beat_count;
  logic [6:0]  clear_count;
  logic [2:0]  step;
  logic [5:0]  range_cell;
  logic        beat_valid;    // accepted profile beat waiting to shift in
  logic [31:0] beat_data;

  // FRAMING
  logic accept;
  logic filling;
  logic final_beat;
  logic good_last;
  logic drop;
  logic clear_finished;
  logic update_last;

  assign accept = prof_tvalid && prof_tready;
  assign filling = accept && mode == FILL;
  assign final_beat = filling && beat_count == 6'd63;
  assign good_last = final_beat && prof_tlast;
  assign drop = filling && (prof_tlast != (beat_count == 6'd63));
  assign config_sample = filling && beat_count == 6'd0;
  assign clear_finished = clear_count[6] && clear_done;
  assign update_last = mode == UPDATE && step == 3'd5 && range_cell == 6'd63;

  always_comb begin
    mode_next = mode;
    case (mode)
      CLEAR: begin
        if (clear_finished && enable_next) begin
          mode_next = SYNC;
        end else if (clear_finished) begin
          mode_next = DISABLED;
        end
      end
      DISABLED: begin
        if (enable_next) begin
          mode_next = CLEAR;
        end
      end
      SYNC: begin
        if (accept && prof_tlast) begin
          mode_next = FILL;
        end
      end
      FILL: begin
        if (good_last) begin
          mode_next = HOLD;
        end else if (final_beat) begin
          mode_next = SYNC;
        end
      end
      HOLD: begin
        if (!frame_active && !beat_valid) begin
          mode_next = UPDATE;
        end
      end
      UPDATE: begin
        if (update_last) begin
          mode_next = RELEASE;
        end
      end
      RELEASE: begin
        if (row_release) begin
          mode_next = FILL;
        end
      end
      default: mode_next = CLEAR;
    endcase

    if (!enable_next && mode != CLEAR) begin
      mode_next = DISABLED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= CLEAR;
      beat_count    <= '0;
      clear_count   <= '0;
      step          <= '0;
      range_cell          <= '0;
      beat_valid    <= 1'b0;
      prof_tready   <= 1'b0;
      engine_enable <= 1'b0;
      sts_busy      <= 1'b0;
      sts_dropped   <= 1'b0;
    end else begin
      mode <= mode_next;

      if (mode_next != FILL || prof_tlast && filling || final_beat) begin
        beat_count <= '0;
      end else if (filling) begin
        beat_count <= beat_count + 6'd1;
      end

      if (mode != CLEAR) begin
        clear_count <= '0;
      end else if (!clear_count[6]) begin
        clear_count <= clear_count + 7'd1;
      end

      if (mode != UPDATE || step == 3'd5) begin
        step <= '0;
      end else begin
        step <= step + 3'd1;
      end

      if (mode != UPDATE) begin
        range_cell <= '0;
      end else if (step == 3'd5) begin
        range_cell <= range_cell + 6'd1;
      end

      beat_valid    <= filling;
      prof_tready   <= mode_next == DISABLED || mode_next == SYNC || mode_next == FILL;
      engine_enable <= mode_next != DISABLED;
      sts_busy      <= enable_next && (good_last || mode == HOLD || mode == UPDATE || frame_active && !frame_done);
      sts_dropped   <= drop;
    end
  end

  // The boundary register takes every cycle, so the port sees a bare flop.
  always_ff @(posedge clk) begin
    beat_data <= prof_tdata;
  end

  // ENGINE HANDSHAKE
  // clear_start waits 8 cycles into the clear, so that an engine that has just seen enable fall is idle again.
  assign clear_start = mode == CLEAR && clear_count == 7'd8;
  assign frame_start = update_last;

  // MOVING TARGET INDICATION
  logic                     update_clk;
  logic [31:0]              row [64];
  logic signed [32:0]       difference;
  logic signed [32:0]       sample_wide;
  logic signed [31:0]       background_next;
  logic signed [15:0]       sample;
  logic signed [31:0]       background;

  assign background = state_rdata[63:32];

  vsi_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (mode == UPDATE),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  // These registers reload every cycle of the update and settle one step after their inputs.
  // The new background lies between the old one and the input, so the 32-bit sum cannot wrap.
  always_ff @(posedge update_clk) begin
    difference <= $signed({row[0][31], row[0]}) - $signed({background[31], background});
    background_next <= background + 32'(difference >>> mti_shift);
    if (sample_wide > 33'sd4095) begin
      sample <= 16'sd4095;
    end else if (sample_wide < -33'sd4095) begin
      sample <= -16'sd4095;
    end else begin
      sample <= sample_wide[15:0];
    end
  end

  assign sample_wide = difference >>> input_shift;

  // STATE MEMORY REQUESTS
  always_comb begin
    state_request = 1'b0;
    state_write   = 1'b0;
    state_addr    = range_cell;
    state_wdata   = {background_next, state_rdata[31:0]};
    if (mode == CLEAR && !clear_count[6]) begin
      state_request = 1'b1;
      state_write   = 1'b1;
      state_addr    = clear_count[5:0];
      state_wdata   = '0;
    end else if (mode == UPDATE && step == 3'd0) begin
      state_request = 1'b1;
    end else if (mode == UPDATE && step == 3'd5) begin
      state_request = 1'b1;
      state_write   = 1'b1;
    end
  end

  // ROW REGISTER
  // Beats shift in at the tail and window samples replace them from the head, so no word needs an address.
  logic        row_clk;
  logic        row_shift;
  logic [31:0] row_tail;

  assign row_shift = beat_valid || mode == UPDATE && step == 3'd5;
  assign row_tail = (mode == UPDATE) ? {beat_data[31:16], sample} : beat_data;

  vsi_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_shift),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < 63; i++) begin
      row[i] <= row[i + 1];
    end
    row[63] <= row_tail;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_samples[16 * k +: 16] = row[{row_word, 2'(k)}][15:0];
    end
  end

endmodule
