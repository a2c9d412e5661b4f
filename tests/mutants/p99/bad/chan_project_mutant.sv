// Leading-column choice by column norm and the clean-sample output of the engine.
module chan_project_mutant
  import vsi_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               flush,
  input  logic                               norms_start,
  input  logic                               total_valid,
  input  logic [11:0]                        total_tag,
  input  logic signed [ACCUMULATOR_BITS-1:0] total_alpha,
  output logic                               leading_ready,
  output logic [5:0]                         leading0,
  output logic [5:0]                         leading1,
  output logic [5:0]                         leading2,
  input  logic                               emit_valid,
  input  logic [63:0]                        emit_samples,
  output logic                               output_empty,
  output logic                               output_done,
  output logic                               clean_valid,
  output logic [15:0]                        clean_sample,
  input  logic                               clean_ready
);

  localparam int W = ACCUMULATOR_BITS;

  // LEADING COLUMNS
  logic         norm_valid;
  logic [5:0]   column;
  logic signed [W-1:0] norm0;
  logic signed [W-1:0] norm1;
  logic signed [W-1:0] norm2;
  logic [2:0]   filled;
  logic [6:0]   norms_seen;
  logic         above0;
  logic         above1;
  logic         above2;

  assign norm_valid = total_valid && total_tag[11:10] == 2'b10;
  assign column = total_tag[5:0];

  // Strict comparisons keep the lower column first among equal norms.
  assign above0 = !filled[0] || total_alpha > norm0;
  assign above1 = !filled[1] || total_alpha > norm1;
  assign above2 = !filled[2] || total_alpha > norm2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      norms_seen <= '0;
      leading0 <= '0;
      leading1 <= '0;
      leading2 <= '0;
    end else if (flush || norms_start) begin
      filled <= '0;
      norms_seen <= '0;
    end else if (norm_valid) begin
      norms_seen <= norms_seen + 7'd1;
      if (above0) begin
        filled <= {filled[1:0], 1'b1};
        leading2 <= leading1;
        leading1 <= leading0;
        leading0 <= column;
      end else if (above1) begin
        filled <= {filled[1], 2'b11};
        leading2 <= leading1;
        leading1 <= column;
      end else if (above2) begin
        filled <= 3'b111;
        leading2 <= column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      if (above0) begin
        norm2 <= norm1;
        norm1 <= norm0;
        norm0 <= total_alpha & ~40'(1 << 19);
      end else if (above1) begin
        norm2 <= norm1;
        norm1 <= total_alpha;
      end else if (above2) begin
        norm2 <= total_alpha;
      end
    end
  end

  assign leading_ready = norms_seen == 7'd64;

  // OUTPUT BUFFER
  logic [15:0] buffered [1:3];
  logic [2:0]  buffered_count;
  logic [6:0]  taken;
  logic        handshake;

  assign handshake = clean_valid && clean_ready;
  assign output_empty = !clean_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_valid <= 1'b0;
      buffered_count <= '0;
      taken <= '0;
      output_done <= 1'b0;
    end else if (flush) begin
      clean_valid <= 1'b0;
      buffered_count <= '0;
      taken <= '0;
      output_done <= 1'b0;
    end else begin
      output_done <= 1'b0;
      if (emit_valid) begin
        clean_valid <= 1'b1;
        buffered_count <= 3'd3;
      end else if (handshake) begin
        clean_valid <= buffered_count != '0;
        if (buffered_count != '0) begin
          buffered_count <= buffered_count - 3'd1;
        end
      end
      if (handshake) begin
        if (taken == 7'd63) begin
          taken <= '0;
          output_done <= 1'b1;
        end else begin
          taken <= taken + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      clean_sample <= emit_samples[15:0];
      buffered[1] <= emit_samples[31:16];
      buffered[2] <= emit_samples[47:32];
      buffered[3] <= emit_samples[63:48];
    end else if (handshake) begin
      clean_sample <= buffered[1];
      buffered[1] <= buffered[2];
      buffered[2] <= buffered[3];
    end
  end

  // The sequencer starts a group only once the previous four samples are gone.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(emit_valid && clean_valid));
    end
  end

endmodule
