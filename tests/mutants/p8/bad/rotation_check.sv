// Marks the rotation read data that a write-through read enable would change, and checks that no lane product uses it.
module rotation_check
  import vsi_pkg::*;
(
  input logic          clk,
  input logic          rst_n,
  input read_request_t request,
  input logic          write_rotation,
  input lane_op_t      op_access,
  input lane_op_t      op_issue
);
  logic       launch_enable;
  logic       launch_write;
  logic       macro_changed;
  logic       word_changed;
  logic       previous_changed;
  logic       delayed_changed;
  logic       x_rotation;
  logic       x_late;
  logic [6:0] y_choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_enable <= 1'b0;
      launch_write <= 1'b0;
    end else begin
      launch_enable <= request.rotation | write_rotation;
      launch_write <= write_rotation;
    end
  end

  // a write with the read enable high would load the written word into the output register
  always_ff @(posedge clk) begin
    if (launch_enable) begin
      macro_changed <= 1'b1;
    end
    word_changed <= macro_changed;
    previous_changed <= word_changed && op_issue.memory != MEMORY_BANK0 && op_issue.memory != MEMORY_BANK1;
    delayed_changed <= previous_changed;
    x_rotation <= !op_access.delayed && op_access.memory != MEMORY_BANK0 && op_access.memory != MEMORY_BANK1;
    x_late <= op_access.delayed;
    for (int source = 0; source < 7; source++) begin
      y_choice[source] <= !op_access.mask && op_access.y_source == 3'(source);
    end
  end

  logic x_changed;
  logic y_changed;
  logic product_used;

  assign x_changed = x_rotation && word_changed || x_late && delayed_changed;
  assign y_changed = y_choice[Y_CAPTURE] && x_changed || y_choice[Y_PREVIOUS] && previous_changed;
  assign product_used = op_issue.action == ACTION_LOAD || op_issue.action == ACTION_ADD
                     || op_issue.action == ACTION_ROUND;

  always_comb assert (!(product_used && (y_changed || x_changed && y_choice != '0)));
endmodule

bind chan_engine rotation_check u_rotation_check (.clk(datapath_clk), .rst_n(rst_n), .request(request),
  .write_rotation(write_rotation), .op_access(op_access), .op_issue(op_issue));

module formal_engine
  import vsi_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        enable,
  input logic        clear_start,
  input logic        frame_start,
  input logic [3:0]  sweeps,
  input logic [1:0]  components,
  input logic [63:0] row_samples,
  input logic        clean_ready
);
  chan_engine dut (.clk, .rst_n, .scan_en(1'b0), .enable, .clear_start, .clear_done(), .frame_start, .sweeps,
    .components, .row_word(), .row_samples, .row_release(), .clean_valid(), .clean_sample(), .clean_ready,
    .busy(), .pair_cycles());
endmodule
