// Partition configuration registers and the copy that a profile's first beat takes.
module chan_config (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cfg_valid,
  input  logic [3:0]         cfg_addr,
  input  logic [15:0]        cfg_data,

  input  logic               sample,          // beat 1 of a profile accepted
  output logic               enable_next,     // enable as it stands after this edge

  output logic [3:0]         sweeps,
  output logic [1:0]         components,
  output logic [3:0]         mti_shift,
  output logic [4:0]         input_shift,
  output logic signed [15:0] bp_b0,
  output logic signed [15:0] bp_a1,
  output logic signed [15:0] bp_a2,
  output logic [3:0]         bp_shift
);

  // REGISTERS AS WRITTEN
  logic               enable_reg;
  logic [3:0]         sweeps_reg;
  logic [1:0]         components_reg;
  logic [3:0]         mti_shift_reg;
  logic [4:0]         input_shift_reg;
  logic signed [15:0] b0_reg;
  logic signed [15:0] a1_reg;
  logic signed [15:0] a2_reg;
  logic [3:0]         bp_shift_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg      <= 1'b0;
      sweeps_reg      <= 4'd4;
      components_reg  <= 2'd1;
      mti_shift_reg   <= 4'd6;
      input_shift_reg <= 5'd8;
      b0_reg          <= 16'sd2482;
      a1_reg          <= -16'sd27034;
      a2_reg          <= 16'sd11420;
      bp_shift_reg    <= 4'd3;
    end else if (cfg_valid) begin
      case (cfg_addr)
        4'd0: enable_reg <= cfg_data[0];
        4'd1: sweeps_reg <= cfg_data[3:0];
        4'd2: components_reg <= cfg_data[1:0];
        4'd3: mti_shift_reg <= cfg_data[3:0];
        4'd4: input_shift_reg <= cfg_data[4:0];
        4'd5: b0_reg <= cfg_data;
        4'd6: a1_reg <= cfg_data;
        4'd7: a2_reg <= cfg_data;
        4'd8: bp_shift_reg <= cfg_data[3:0];
        default: ;
      endcase
    end
  end

  assign enable_next = (cfg_valid && cfg_addr == 4'd0) ? cfg_data[0] : enable_reg;

  // FRAME COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps      <= 4'd4;
      components  <= 2'd1;
      mti_shift   <= 4'd6;
      input_shift <= 5'd8;
      bp_b0       <= 16'sd2482;
      bp_a1       <= -16'sd27034;
      bp_a2       <= 16'sd11420;
      bp_shift    <= 4'd3;
    end else if (sample) begin
      sweeps      <= (sweeps_reg == 4'd0) ? 4'd1 : sweeps_reg;
      components  <= (components_reg == 2'd0) ? 2'd1 : components_reg;
      mti_shift   <= mti_shift_reg;
      input_shift <= input_shift_reg;
      bp_b0       <= b0_reg;
      bp_a1       <= a1_reg;
      bp_a2       <= a2_reg;
      bp_shift    <= bp_shift_reg;
    end
  end

endmodule
