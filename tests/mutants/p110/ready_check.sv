module ready_check (input logic clean_valid, input logic frame_active, input logic enable,
                    input logic [4:0] step, input logic [6:0] range_cell);
  always_comb assert (!(clean_valid && frame_active && enable && step == 5'd0 && range_cell[6]));
endmodule
bind chan_bandpass ready_check u_ready_check (.clean_valid(clean_valid), .frame_active(frame_active),
  .enable(enable), .step(step), .range_cell(range_cell));
