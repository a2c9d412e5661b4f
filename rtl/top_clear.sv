// Clears the integration and image memories after a core reset.
module top_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,
  output logic       integ_clear,
  output logic       image_clear,
  output logic [8:0] clear_addr
);

  logic [9:0] count;

  // Words 0 to 255 of the count go to u_integ, 256 to 767 to u_image
  assign integ_clear = clearing & (count[9:8] == 2'd0);
  assign image_clear = clearing & (count[9:8] != 2'd0);
  assign clear_addr = count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      count    <= '0;
    end else if (clearing) begin
      count <= count + 10'd1;
      if (count == 10'd767) begin
        clearing <= 1'b0;
      end
    end
  end

endmodule
