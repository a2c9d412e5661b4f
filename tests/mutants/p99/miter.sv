module miter (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               flush,
  input  logic                               norms_start,
  input  logic                               total_valid,
  input  logic [11:0]                        total_tag,
  input  logic signed [39:0] total_alpha,
  input  logic                               emit_valid,
  input  logic [63:0]                        emit_samples,
  input  logic                               clean_ready
);
  logic [41:0] out_a, out_b;
  chan_project a (.clk, .rst_n, .flush, .norms_start, .total_valid, .total_tag, .total_alpha,
    .leading_ready(out_a[0]), .leading0(out_a[6:1]), .leading1(out_a[12:7]), .leading2(out_a[18:13]),
    .emit_valid, .emit_samples, .output_empty(out_a[19]), .output_done(out_a[20]),
    .clean_valid(out_a[21]), .clean_sample(out_a[37:22]), .clean_ready);
  chan_project_mutant b (.clk, .rst_n, .flush, .norms_start, .total_valid, .total_tag, .total_alpha,
    .leading_ready(out_b[0]), .leading0(out_b[6:1]), .leading1(out_b[12:7]), .leading2(out_b[18:13]),
    .emit_valid, .emit_samples, .output_empty(out_b[19]), .output_done(out_b[20]),
    .clean_valid(out_b[21]), .clean_sample(out_b[37:22]), .clean_ready);
  assign out_a[41:38] = '0;
  assign out_b[41:38] = '0;
  always @* assert (out_a == out_b);
endmodule
