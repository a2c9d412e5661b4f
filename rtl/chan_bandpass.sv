// Breathing band-pass of each clean sample, its square, and the energy stream.
module chan_bandpass (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               enable,
  input  logic               frame_start,
  input  logic signed [15:0] bp_b0,
  input  logic signed [15:0] bp_a1,
  input  logic signed [15:0] bp_a2,
  input  logic [3:0]         bp_shift,

  input  logic               clean_valid,
  input  logic signed [15:0] clean_sample,
  output logic               clean_ready,

  output logic               state_request,
  output logic               state_write,
  output logic [5:0]         state_addr,
  output logic [63:0]        state_wdata,
  input  logic [63:0]        state_rdata,

  output logic               frame_active,  // owns u_state
  output logic               frame_done,    // 64th energy beat taken

  output logic [31:0]        eng_tdata,
  output logic               eng_tvalid,
  output logic               eng_tlast,
  input  logic               eng_tready
);

  logic [4:0] step;
  logic [6:0] range_cell;            // 64 once the frame's last energy is loaded
  logic       output_free;
  logic       output_load;

  assign clean_ready = frame_active && enable && step == 5'd0 && !range_cell[6];
  assign output_free = !eng_tvalid || eng_tready;
  assign output_load = step == 5'd16 && output_free;
  assign frame_done = eng_tvalid && eng_tready && eng_tlast;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      step         <= '0;
      range_cell         <= '0;
    end else if (!enable) begin
      frame_active <= 1'b0;
      step         <= '0;
      range_cell         <= '0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end

      if (frame_start) begin
        range_cell <= '0;
      end else if (output_load) begin
        range_cell <= range_cell + 7'd1;
      end

      if (clean_ready && clean_valid) begin
        step <= 5'd1;
      end else if (output_load) begin
        step <= 5'd0;
      end else if (step != 5'd0 && step != 5'd16) begin
        step <= step + 5'd1;
      end
    end
  end

  // DATAPATH
  logic                     datapath_clk;
  logic signed [15:0]       b0;
  logic signed [15:0]       a1;
  logic signed [15:0]       a2;
  logic [3:0]               shift;
  logic signed [15:0]       sample;
  logic signed [15:0]       scaled;
  logic signed [16:0]       operand_a;
  logic signed [15:0]       operand_b;
  logic signed [25:0]       partial_low;
  logic signed [24:0]       partial_high;
  logic signed [32:0]       product;
  logic signed [33:0]       accumulator;
  logic signed [15:0]       w0;
  logic signed [15:0]       y;
  logic signed [15:0]       w1;
  logic signed [15:0]       w2;
  logic signed [19:0]       feedback;
  logic signed [20:0]       w0_wide;
  logic signed [19:0]       y_wide;
  logic signed [33:0]       product_rounded;

  assign w1 = state_rdata[31:16];
  assign w2 = state_rdata[15:0];

  vsi_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (frame_active || frame_start),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Coefficients are copied at frame start because the next profile may take a new set meanwhile.
  always_ff @(posedge datapath_clk) begin
    if (frame_start) begin
      b0    <= bp_b0;
      a1    <= bp_a1;
      a2    <= bp_a2;
      shift <= bp_shift;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (clean_ready && clean_valid) begin
      sample <= clean_sample;
    end
  end

  // Operands of the shared multiplier
  always_ff @(posedge datapath_clk) begin
    case (step)
      5'd3: begin
        operand_a <= 17'(w1);
        operand_b <= a1;
      end
      5'd4: begin
        operand_a <= 17'(w2);
        operand_b <= a2;
      end
      5'd9: begin
        operand_a <= 17'(w0) - 17'(w2);
        operand_b <= b0;
      end
      5'd13: begin
        operand_a <= 17'(y);
        operand_b <= y;
      end
      default: ;
    endcase
  end

  // Two-stage multiplier, split on the low byte of operand b
  always_ff @(posedge datapath_clk) begin
    partial_low  <= operand_a * $signed({1'b0, operand_b[7:0]});
    partial_high <= operand_a * $signed(operand_b[15:8]);
    product      <= 33'(partial_low) + (33'(partial_high) <<< 8);
  end

  // Feedback sum, rounded half up at bit 14
  always_ff @(posedge datapath_clk) begin
    if (step == 5'd6) begin
      accumulator <= 34'(product) + 34'sd8192;
    end else if (step == 5'd7) begin
      accumulator <= accumulator + 34'(product);
    end
  end

  // These registers reload every cycle and are read only while their inputs hold still.
  assign feedback = 20'(accumulator >>> 14);
  assign w0_wide = 21'(scaled) - 21'(feedback);
  assign product_rounded = 34'(product) + 34'sd8192;
  assign y_wide = 20'(product_rounded >>> 14);

  always_ff @(posedge datapath_clk) begin
    scaled <= sample >>> shift;

    if (w0_wide > 21'sd32767) begin
      w0 <= 16'sd32767;
    end else if (w0_wide < -21'sd32768) begin
      w0 <= -16'sd32768;
    end else begin
      w0 <= w0_wide[15:0];
    end

    if (y_wide > 20'sd32767) begin
      y <= 16'sd32767;
    end else if (y_wide < -20'sd32768) begin
      y <= -16'sd32768;
    end else begin
      y <= y_wide[15:0];
    end
  end

  // STATE MEMORY REQUESTS
  always_comb begin
    state_request = frame_active && enable && (clean_ready && clean_valid || step == 5'd9);
    state_write   = step == 5'd9;
    state_addr    = range_cell[5:0];
    state_wdata   = {state_rdata[63:32], w0, w1};
  end

  // ENERGY OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_tvalid <= 1'b0;
      eng_tdata  <= '0;
      eng_tlast  <= 1'b0;
    end else if (!enable) begin
      eng_tvalid <= 1'b0;
      eng_tdata  <= '0;
      eng_tlast  <= 1'b0;
    end else if (output_load) begin
      eng_tvalid <= 1'b1;
      eng_tdata  <= product[31:0];
      eng_tlast  <= range_cell == 7'd63;
    end else if (eng_tready) begin
      eng_tvalid <= 1'b0;
      eng_tdata  <= '0;
      eng_tlast  <= 1'b0;
    end
  end

endmodule
