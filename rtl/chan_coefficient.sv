// Rotation coefficients of the next column pair, from the CORDIC or from Gram-Schmidt.
module chan_coefficient
  import vsi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               flush,
  input  logic                               jacobi,        // 1 for sweeps, 0 for Gram-Schmidt
  input  logic                               total_valid,
  input  logic [11:0]                        total_tag,
  input  logic signed [ACCUMULATOR_BITS-1:0] total_alpha,
  input  logic signed [ACCUMULATOR_BITS-1:0] total_beta,
  input  logic signed [ACCUMULATOR_BITS-1:0] total_gamma,
  input  logic                               take,
  output logic                               ready,
  output logic                               overrun,
  output logic signed [15:0]                 cosine,
  output logic signed [15:0]                 sine
);

  localparam int W = ACCUMULATOR_BITS;
  localparam logic signed [W-1:0] NEWTON_THREE = W'(3) <<< 28;

  // INPUT LATCH
  logic                pending;
  logic                normalize;
  logic signed [W-1:0] alpha;
  logic signed [W-1:0] beta;
  logic signed [W-1:0] gamma;
  logic                capture;
  logic                cordic_start;
  logic                direct;
  logic                cordic_busy;
  logic                cordic_done;
  logic signed [15:0]  cordic_cosine;
  logic signed [15:0]  cordic_sine;

  assign capture = total_valid && total_tag[11:10] == 2'b11;
  assign cordic_start = pending && jacobi && !cordic_busy && !ready;
  assign direct = pending && !jacobi && !ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      overrun <= 1'b0;
    end else if (flush) begin
      pending <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (capture) begin
        pending <= 1'b1;
      end else if (cordic_start || direct) begin
        pending <= 1'b0;
      end
      if (capture && pending) begin
        overrun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      alpha <= total_alpha;
      beta <= total_beta;
      gamma <= total_gamma;
      normalize <= total_tag[0];
    end
  end

  chan_cordic u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .flush  (flush),
    .start  (cordic_start),
    .alpha  (alpha),
    .beta   (beta),
    .gamma  (gamma),
    .busy   (cordic_busy),
    .done   (cordic_done),
    .cosine (cordic_cosine),
    .sine   (cordic_sine)
  );

  // GRAM-SCHMIDT COEFFICIENTS
  // One Newton step of 1/sqrt(norm) from 1.0 is enough because every column
  // is renormalized each frame and stays within a few percent of unit length.
  logic signed [W-1:0] newton;
  logic signed [W-1:0] weight;
  logic signed [15:0]  scale;
  logic signed [15:0]  projection;

  assign newton = (NEWTON_THREE - alpha + W'(16384)) >>> 15;
  assign weight = (gamma + W'(8192)) >>> 14;

  always_comb begin
    if (newton < 0) begin
      scale = '0;
    end else if (newton > W'(SAMPLE_LIMIT)) begin
      scale = 16'(SAMPLE_LIMIT);
    end else begin
      scale = newton[15:0];
    end
    if (weight > W'(SAMPLE_LIMIT)) begin
      projection = 16'(SAMPLE_LIMIT);
    end else if (weight < -W'(SAMPLE_LIMIT)) begin
      projection = -16'(SAMPLE_LIMIT);
    end else begin
      projection = weight[15:0];
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (flush) begin
      ready <= 1'b0;
    end else if (cordic_done || direct) begin
      ready <= 1'b1;
    end else if (take) begin
      ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_done) begin
      cosine <= cordic_cosine;
      sine <= cordic_sine;
    end else if (direct) begin
      if (normalize) begin
        cosine <= scale;
        sine <= '0;
      end else begin
        cosine <= 16'(UNIT);
        sine <= projection;
      end
    end
  end

endmodule
