module formal_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] prof_tdata,
  input  logic        prof_tvalid,
  input  logic        prof_tlast,
  input  logic        eng_tready,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data
);
  vsi_channel dut (.clk, .rst_n, .scan_en(1'b0), .scan_mode(1'b0), .scan_in(4'b0), .scan_out(),
    .prof_tdata, .prof_tvalid, .prof_tlast, .prof_tready(), .eng_tdata(), .eng_tvalid(), .eng_tlast(),
    .eng_tready, .cfg_valid, .cfg_addr, .cfg_data, .sts_busy(), .sts_dropped(), .sts_pair_cycles());

  // RESET AT START
  // Flops start from any value, and the first cycle is in reset.
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // CLOCK GATES
  // Once every flop steps on the solver's clock, clk reaches only the gate latches. Holding it low makes
  // each latch pass its enable straight through, as it does in the low phase before a real edge.
  always_comb assume (!clk);

  // FRAME LEMMAS
  frame_check u_frame_check (
    .engine_enable  (dut.engine_enable),
    .mode           (dut.u_ingest.mode),
    .clear_count    (dut.u_ingest.clear_count),
    .clear_done     (dut.clear_done),
    .frame_active   (dut.frame_active),
    .step           (dut.u_bandpass.step),
    .range_cell     (dut.u_bandpass.range_cell),
    .eng_tvalid     (dut.eng_tvalid),
    .eng_tlast      (dut.eng_tlast),
    .phase          (dut.u_engine.u_sequencer.phase),
    .count          (dut.u_engine.u_sequencer.count),
    .tail           (dut.u_engine.u_sequencer.tail),
    .in_flight      (dut.u_engine.u_sequencer.in_flight),
    .row_release    (dut.row_release),
    .launch_emit    (dut.u_engine.op_launch.emit),
    .access_emit    (dut.u_engine.op_access.emit),
    .issue_emit     (dut.u_engine.op_issue.emit),
    .lane_emit      (dut.u_engine.u_lanes.emit_1),
    .emit_valid     (dut.u_engine.u_lanes.emit_2),
    .clean_valid    (dut.clean_valid),
    .buffered_count (dut.u_engine.u_project.buffered_count),
    .taken          (dut.u_engine.u_project.taken),
    .output_done    (dut.u_engine.u_project.output_done)
  );
endmodule
