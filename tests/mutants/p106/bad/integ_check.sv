// Marks the integration read data that an own read enable held high would change, and checks that nothing uses it.
module integ_check (
  input logic       clk,
  input logic [2:0] state,
  input logic       own_enable,
  input logic       integ_clear,
  input logic       backproject_read,
  input logic       integ_enable,
  input logic       integ_write
);
  localparam logic [2:0] SHIFT = 3'd3;

  logic extra_read;
  logic common_read;
  logic macro_changed;
  logic data_changed;
  logic read_1;
  logic read_2;

  assign extra_read = !integ_clear && !backproject_read;
  assign common_read = integ_enable && !integ_write;

  always_ff @(posedge clk) begin
    if (extra_read) begin
      macro_changed <= 1'b1;
    end else if (common_read) begin
      macro_changed <= 1'b0;
    end
    data_changed <= macro_changed;
    read_1 <= backproject_read;
    read_2 <= read_1;
  end

  always_comb assert (!(data_changed && (state == SHIFT || read_2)));
endmodule

bind top_integrate integ_check u_integ_check (.clk(clk), .state(state), .own_enable(own_enable),
  .integ_clear(integ_clear), .backproject_read(backproject_read), .integ_enable(integ_enable),
  .integ_write(integ_write));
