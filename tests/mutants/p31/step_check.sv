module step_check (input logic clk, input logic [1:0] step);
  always @(posedge clk) assert (step != 2'b11);
endmodule
bind chan_sequencer step_check u_step_check (.clk(clk), .step(step));
