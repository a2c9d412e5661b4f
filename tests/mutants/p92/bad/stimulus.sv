// Starts one frame right after reset and keeps the sequencer enabled, so that a trace reaches the pairs quickly.
module stimulus (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic clear_start,
  input logic frame_start
);
  logic [1:0] age = '0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age != '0) begin
      assume (rst_n && enable && !clear_start && frame_start == (age == 2'd1));
    end
  end
endmodule

bind chan_sequencer stimulus u_stimulus (.clk(clk), .rst_n(rst_n), .enable(enable), .clear_start(clear_start),
  .frame_start(frame_start));
