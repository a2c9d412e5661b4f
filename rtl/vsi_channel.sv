// One receive channel partition of Catskill-VSI, hardened once and placed four times.
module vsi_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [31:0] prof_tdata,
  input  logic        prof_tvalid,
  input  logic        prof_tlast,
  output logic        prof_tready,

  output logic [31:0] eng_tdata,
  output logic        eng_tvalid,
  output logic        eng_tlast,
  input  logic        eng_tready,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,

  output logic        sts_busy,
  output logic        sts_dropped,
  output logic [9:0]  sts_pair_cycles
);

  // Chains are stitched by the flow, which reconnects these ports.
  assign scan_out = '0;

  // RESET
  logic core_rst_n;

  vsi_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // CONFIGURATION
  logic               config_sample;
  logic               enable_next;
  logic [3:0]         sweeps;
  logic [1:0]         components;
  logic [3:0]         mti_shift;
  logic [4:0]         input_shift;
  logic signed [15:0] bp_b0;
  logic signed [15:0] bp_a1;
  logic signed [15:0] bp_a2;
  logic [3:0]         bp_shift;

  chan_config u_config (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .sample      (config_sample),
    .enable_next (enable_next),
    .sweeps      (sweeps),
    .components  (components),
    .mti_shift   (mti_shift),
    .input_shift (input_shift),
    .bp_b0       (bp_b0),
    .bp_a1       (bp_a1),
    .bp_a2       (bp_a2),
    .bp_shift    (bp_shift)
  );

  // INGEST
  logic        engine_enable;
  logic        clear_start;
  logic        clear_done;
  logic        frame_start;
  logic [3:0]  row_word;
  logic [63:0] row_samples;
  logic        row_release;
  logic        frame_active;
  logic        frame_done;
  logic        ingest_request;
  logic        ingest_write;
  logic [5:0]  ingest_addr;
  logic [63:0] ingest_wdata;
  logic [63:0] state_rdata;

  chan_ingest u_ingest (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable_next   (enable_next),
    .engine_enable (engine_enable),
    .config_sample (config_sample),
    .mti_shift     (mti_shift),
    .input_shift   (input_shift),
    .prof_tdata    (prof_tdata),
    .prof_tvalid   (prof_tvalid),
    .prof_tlast    (prof_tlast),
    .prof_tready   (prof_tready),
    .clear_start   (clear_start),
    .clear_done    (clear_done),
    .frame_start   (frame_start),
    .row_word      (row_word),
    .row_samples   (row_samples),
    .row_release   (row_release),
    .frame_active  (frame_active),
    .frame_done    (frame_done),
    .state_request (ingest_request),
    .state_write   (ingest_write),
    .state_addr    (ingest_addr),
    .state_wdata   (ingest_wdata),
    .state_rdata   (state_rdata),
    .sts_busy      (sts_busy),
    .sts_dropped   (sts_dropped)
  );

  // JACOBI ENGINE
  logic        clean_valid;
  logic [15:0] clean_sample;
  logic        clean_ready;
  logic [9:0]  pair_cycles;

  chan_engine u_engine (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .enable       (engine_enable),
    .clear_start  (clear_start),
    .clear_done   (clear_done),
    .frame_start  (frame_start),
    .sweeps       (sweeps),
    .components   (components),
    .row_word     (row_word),
    .row_samples  (row_samples),
    .row_release  (row_release),
    .clean_valid  (clean_valid),
    .clean_sample (clean_sample),
    .clean_ready  (clean_ready),
    .busy         (),
    .pair_cycles  (pair_cycles)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_pair_cycles <= '0;
    end else begin
      sts_pair_cycles <= pair_cycles;
    end
  end

  // BAND-PASS AND ENERGY
  logic        bandpass_request;
  logic        bandpass_write;
  logic [5:0]  bandpass_addr;
  logic [63:0] bandpass_wdata;

  chan_bandpass u_bandpass (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (engine_enable),
    .frame_start   (frame_start),
    .bp_b0         (bp_b0),
    .bp_a1         (bp_a1),
    .bp_a2         (bp_a2),
    .bp_shift      (bp_shift),
    .clean_valid   (clean_valid),
    .clean_sample  (clean_sample),
    .clean_ready   (clean_ready),
    .state_request (bandpass_request),
    .state_write   (bandpass_write),
    .state_addr    (bandpass_addr),
    .state_wdata   (bandpass_wdata),
    .state_rdata   (state_rdata),
    .frame_active  (frame_active),
    .frame_done    (frame_done),
    .eng_tdata     (eng_tdata),
    .eng_tvalid    (eng_tvalid),
    .eng_tlast     (eng_tlast),
    .eng_tready    (eng_tready)
  );

  // STATE MEMORY
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  chan_state_port u_state_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ingest_request   (ingest_request),
    .ingest_write     (ingest_write),
    .ingest_addr      (ingest_addr),
    .ingest_wdata     (ingest_wdata),
    .bandpass_request (bandpass_request),
    .bandpass_write   (bandpass_write),
    .bandpass_addr    (bandpass_addr),
    .bandpass_wdata   (bandpass_wdata),
    .rdata            (state_rdata),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_addr        (sram_addr),
    .sram_wdata       (sram_wdata),
    .sram_rdata       (sram_rdata)
  );

  vsi_sram_64x64 u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

endmodule
