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
  logic launch_enable;
  logic launch_write;
  logic macro_changed;
  logic word_changed;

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
  end

  // OPERAND STAGES
  // A marked rotation word moves down the operand stages for three more cycles, whatever the later
  // operations read.
  logic common_changed;
  logic stage1_changed;
  logic stage2_changed;
  logic stage3_changed;

  assign common_changed = word_changed && op_issue.memory != MEMORY_BANK0 && op_issue.memory != MEMORY_BANK1;

  always_ff @(posedge clk) begin
    stage1_changed <= common_changed;
    stage2_changed <= stage1_changed;
    stage3_changed <= stage2_changed;
  end

  function automatic logic source_changed(input logic [2:0] from, input logic capture, input logic stage1,
                                          input logic stage2, input logic stage3);
    case (from)
      FROM_CAPTURE: return capture;
      FROM_STAGE1:  return stage1;
      FROM_STAGE2:  return stage2;
      FROM_STAGE3:  return stage3;
      default:      return 1'b0;
    endcase
  endfunction

  // LANES
  logic [LANES-1:0] lane_fault;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_plan_t plan_next;
    lane_plan_t plan;
    logic       x_rotation;
    logic       x_late;
    logic       late_x_changed;
    logic       late_y_changed;
    logic [6:0] y_choice;
    logic       x_changed;
    logic       y_changed;
    logic       product_used;

    assign plan_next = lane_plan(lane, op_access);
    assign plan = lane_plan(lane, op_issue);

    always_ff @(posedge clk) begin
      x_rotation <= !plan_next.late && op_access.memory != MEMORY_BANK0 && op_access.memory != MEMORY_BANK1;
      x_late <= plan_next.late;
      late_x_changed <= source_changed(plan_next.x_from, common_changed, stage1_changed, stage2_changed,
                                       stage3_changed);
      late_y_changed <= source_changed(plan_next.y_from, common_changed, stage1_changed, stage2_changed,
                                       stage3_changed);
      for (int source = 0; source < 7; source++) begin
        y_choice[source] <= !op_access.mask && plan_next.y_source == 3'(source);
      end
    end

    assign x_changed = x_rotation && word_changed || x_late && late_x_changed;
    assign y_changed = y_choice[Y_CAPTURE] && x_changed || y_choice[Y_LATE] && late_y_changed;
    assign product_used = plan.action == ACTION_LOAD || plan.action == ACTION_ADD || plan.action == ACTION_ROUND;
    assign lane_fault[lane] = product_used && (y_changed || x_changed && y_choice != '0);
  end

  always_comb assert (lane_fault == '0);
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
