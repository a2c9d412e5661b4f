// Iterative CORDIC that turns a column pair's dot products into the rotation's cosine and sine.
module chan_cordic
  import vsi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               flush,
  input  logic                               start,
  input  logic signed [ACCUMULATOR_BITS-1:0] alpha,
  input  logic signed [ACCUMULATOR_BITS-1:0] beta,
  input  logic signed [ACCUMULATOR_BITS-1:0] gamma,
  output logic                               busy,
  output logic                               done,
  output logic signed [15:0]                 cosine,
  output logic signed [15:0]                 sine
);

  localparam int WIDE = ACCUMULATOR_BITS + 1;
  localparam int NARROW = 20;
  localparam int NORM_BITS = 16;
  localparam logic signed [NARROW-1:0] GAIN_INVERSE = 20'sd39797;

  typedef enum logic [2:0] {
    IDLE,
    ORIENT,
    MEASURE,
    SCALE,
    VECTOR,
    ROTATE,
    FINISH
  } state_t;

  state_t state;
  logic [3:0] iteration;

  function automatic logic signed [NARROW-1:0] angle(input logic [3:0] index);
    case (index)
      4'd0:    return 20'sd51472;
      4'd1:    return 20'sd30386;
      4'd2:    return 20'sd16055;
      4'd3:    return 20'sd8150;
      4'd4:    return 20'sd4091;
      4'd5:    return 20'sd2047;
      4'd6:    return 20'sd1024;
      4'd7:    return 20'sd512;
      4'd8:    return 20'sd256;
      4'd9:    return 20'sd128;
      4'd10:   return 20'sd64;
      4'd11:   return 20'sd32;
      4'd12:   return 20'sd16;
      4'd13:   return 20'sd8;
      4'd14:   return 20'sd4;
      default: return 20'sd2;
    endcase
  endfunction

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
      done <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ORIENT;
          end
        end
        ORIENT: begin
          state <= MEASURE;
        end
        MEASURE: begin
          state <= SCALE;
        end
        SCALE: begin
          iteration <= '0;
          state <= VECTOR;
        end
        VECTOR: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            state <= ROTATE;
          end
        end
        ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            state <= FINISH;
          end
        end
        default: begin
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // INPUT DIFFERENCE AND ORIENTATION
  logic signed [WIDE-1:0] difference;
  logic signed [WIDE-1:0] twice_gamma;
  logic signed [WIDE-1:0] x_wide;
  logic signed [WIDE-1:0] y_wide;
  logic [WIDE-1:0]        y_magnitude;

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      difference <= WIDE'(beta) - WIDE'(alpha);
      twice_gamma <= WIDE'(gamma) <<< 1;
    end
    if (state == ORIENT) begin
      if (difference < 0) begin
        x_wide <= -difference;
        y_wide <= -twice_gamma;
      end else begin
        x_wide <= difference;
        y_wide <= twice_gamma;
      end
      y_magnitude <= (twice_gamma < 0) ? WIDE'(-twice_gamma) : WIDE'(twice_gamma);
    end
  end

  // NORMALIZATION TO 16 MAGNITUDE BITS
  logic [WIDE-1:0]        magnitude;
  logic [5:0]             bit_length;
  logic [5:0]             length;
  logic signed [WIDE-1:0] x_scaled;
  logic signed [WIDE-1:0] y_scaled;

  assign magnitude = x_wide | y_magnitude;

  always_comb begin
    bit_length = '0;
    for (int bit_index = 0; bit_index < WIDE; bit_index++) begin
      if (magnitude[bit_index]) begin
        bit_length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEASURE) begin
      length <= bit_length;
    end
  end

  // Shifting the top bit to position 40 and dropping 24 bits gives
  // floor(value * 2^(16 - length)) with one left shifter for both directions.
  logic signed [WIDE-1:0] x_aligned;
  logic signed [WIDE-1:0] y_aligned;

  assign x_aligned = x_wide <<< (6'(WIDE - 1) - length);
  assign y_aligned = y_wide <<< (6'(WIDE - 1) - length);
  assign x_scaled = x_aligned >>> (WIDE - 1 - NORM_BITS);
  assign y_scaled = y_aligned >>> (WIDE - 1 - NORM_BITS);

  // ITERATIONS
  logic signed [NARROW-1:0] x;
  logic signed [NARROW-1:0] y;
  logic signed [NARROW-1:0] z;
  logic                     bypass;
  logic signed [NARROW-1:0] x_shifted;
  logic signed [NARROW-1:0] y_shifted;
  logic signed [NARROW-1:0] x_next;
  logic signed [NARROW-1:0] y_next;
  logic signed [NARROW-1:0] z_next;
  logic                     clockwise;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign clockwise = (state == VECTOR) ? (y >= 0) : (z >= 0);

  always_comb begin
    if (state == VECTOR) begin
      if (clockwise) begin
        x_next = x + y_shifted;
        y_next = y - x_shifted;
        z_next = z + angle(iteration);
      end else begin
        x_next = x - y_shifted;
        y_next = y + x_shifted;
        z_next = z - angle(iteration);
      end
    end else begin
      if (clockwise) begin
        x_next = x - y_shifted;
        y_next = y + x_shifted;
        z_next = z - angle(iteration);
      end else begin
        x_next = x + y_shifted;
        y_next = y - x_shifted;
        z_next = z + angle(iteration);
      end
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SCALE: begin
        x <= x_scaled[NARROW-1:0];
        y <= y_scaled[NARROW-1:0];
        z <= '0;
        bypass <= y_scaled == '0;
      end
      VECTOR: begin
        if (iteration == 4'd15) begin
          x <= GAIN_INVERSE;
          y <= '0;
          z <= z_next >>> 1;
        end else begin
          x <= x_next;
          y <= y_next;
          z <= z_next;
        end
      end
      ROTATE: begin
        x <= x_next;
        y <= y_next;
        z <= z_next;
      end
      default: begin
      end
    endcase
  end

  // OUTPUT IN Q1.14
  logic signed [NARROW-1:0] cosine_rounded;
  logic signed [NARROW-1:0] sine_rounded;

  assign cosine_rounded = (x + NARROW'(2)) >>> 2;
  assign sine_rounded = (y + NARROW'(2)) >>> 2;

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      if (bypass) begin
        cosine <= 16'(UNIT);
        sine <= '0;
      end else begin
        cosine <= (cosine_rounded > NARROW'(UNIT)) ? 16'(UNIT) : cosine_rounded[15:0];
        sine <= sine_rounded[15:0];
      end
    end
  end

endmodule
