// Chain of register slices that carries one partition's energy stream to the centre.
module top_link #(
  parameter int STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  logic [STAGES:0]         valid;
  logic [STAGES:0][32:0]   data;
  logic [STAGES:0]         ready;

  assign valid[0] = in_valid;
  assign data[0] = {in_last, in_data};
  assign in_ready = ready[0];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_slice
    top_link_slice #(.WIDTH(33)) u_slice (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (valid[stage]),
      .in_data   (data[stage]),
      .in_ready  (ready[stage]),
      .out_valid (valid[stage+1]),
      .out_data  (data[stage+1]),
      .out_ready (ready[stage+1])
    );
  end

  assign out_valid = valid[STAGES];
  assign out_data = data[STAGES][31:0];
  assign out_last = data[STAGES][32];
  assign ready[STAGES] = out_ready;

endmodule
