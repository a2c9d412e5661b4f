// Catskill-VSI block top: four channel partitions and the shared integration, imaging and register logic.
module vsi_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Profile streams
  input  logic [31:0] prof0_tdata,
  input  logic        prof0_tvalid,
  input  logic        prof0_tlast,
  output logic        prof0_tready,
  input  logic [31:0] prof1_tdata,
  input  logic        prof1_tvalid,
  input  logic        prof1_tlast,
  output logic        prof1_tready,
  input  logic [31:0] prof2_tdata,
  input  logic        prof2_tvalid,
  input  logic        prof2_tlast,
  output logic        prof2_tready,
  input  logic [31:0] prof3_tdata,
  input  logic        prof3_tvalid,
  input  logic        prof3_tlast,
  output logic        prof3_tready,

  // Result stream
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  output logic        res_tuser,
  input  logic        res_tready,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic              core_rst_n;
  logic              apb_rst_n;
  logic              request;
  logic [11:0]       request_addr;
  logic [31:0]       request_wdata;
  logic              request_write;
  logic              acknowledge;
  logic [31:0]       response_rdata;
  logic              response_error;
  logic              core_active;
  logic              access_valid;
  logic [11:0]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_write;
  logic              access_hold;
  logic [31:0]       access_rdata;
  logic              access_error;
  logic              access_deferred;
  logic              access_settling;
  logic [3:0]        cfg_valid;
  logic [3:0][3:0]   cfg_addr;
  logic [3:0][15:0]  cfg_data;
  logic [3:0]        sts_busy;
  logic [3:0]        sts_dropped;
  logic [3:0][9:0]   sts_pair_cycles;
  logic [3:0]        control;
  logic [4:0]        energy_shift;
  logic [4:0]        integ_shift;
  logic [23:0]       frame_timeout;
  logic              table_write;
  logic [8:0]        table_write_addr;
  logic [63:0]       table_write_data;
  logic              table_busy;
  logic              image_start;
  logic              image_skip;
  logic [3:0]        image_late;
  logic [3:0]        image_enabled;
  logic [15:0]       images;
  logic              result_busy;
  logic              backproject_busy;
  logic              backproject_done;
  logic              clearing;
  logic              integ_clear;
  logic              image_clear;
  logic [8:0]        clear_addr;
  logic [3:0]        eng_tvalid;
  logic [3:0][31:0]  eng_tdata;
  logic [3:0]        eng_tlast;
  logic [3:0]        eng_tready;
  logic [3:0]        link_valid;
  logic [3:0][31:0]  link_data;
  logic [3:0]        link_last;
  logic [3:0]        link_ready;
  logic              integ_enable;
  logic              integ_write;
  logic [7:0]        integ_addr;
  logic [31:0]       integ_wdata;
  logic [31:0]       integ_rdata;
  logic [31:0]       integ_data;
  logic              backproject_read;
  logic [7:0]        backproject_addr;
  logic              table_enable;
  logic              table_write_enable;
  logic [8:0]        table_addr;
  logic [63:0]       table_wdata;
  logic [63:0]       table_rdata;
  logic              backproject_write;
  logic [8:0]        backproject_image_addr;
  logic [63:0]       backproject_image_wdata;
  logic              image_enable;
  logic              image_write;
  logic [8:0]        image_addr;
  logic [63:0]       image_wdata;
  logic [63:0]       image_rdata;
  logic              pixel_valid;
  logic [31:0]       pixel_value;
  logic [9:0]        pixel_index;
  logic [7:0][31:0]  peak_value;
  logic [7:0][9:0]   peak_index;

  // RESETS
  vsi_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  vsi_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // APB AND REGISTERS
  top_apb u_apb (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_active    (core_active)
  );

  top_bridge u_bridge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_active    (core_active),
    .access_valid   (access_valid),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_write   (access_write),
    .access_hold    (access_hold),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .access_deferred(access_deferred),
    .access_settling(access_settling)
  );

  top_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_valid     (access_valid),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_write     (access_write),
    .access_hold      (access_hold),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .access_deferred  (access_deferred),
    .access_settling  (access_settling),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .sts_busy         (sts_busy),
    .sts_dropped      (sts_dropped),
    .sts_pair_cycles  (sts_pair_cycles),
    .control          (control),
    .energy_shift     (energy_shift),
    .integ_shift      (integ_shift),
    .frame_timeout    (frame_timeout),
    .table_busy       (table_busy),
    .table_write      (table_write),
    .table_write_addr (table_write_addr),
    .table_write_data (table_write_data),
    .image_start      (image_start),
    .image_skip       (image_skip),
    .image_late       (image_late),
    .result_busy      (result_busy),
    .backproject_busy (backproject_busy),
    .clearing         (clearing),
    .images           (images)
  );

  // CHANNEL PARTITIONS
  // Each partition synchronizes rst_n itself, so the raw port is passed on.
  vsi_channel u_chan0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .prof_tdata      (prof0_tdata),
    .prof_tvalid     (prof0_tvalid),
    .prof_tlast      (prof0_tlast),
    .prof_tready     (prof0_tready),
    .eng_tdata       (eng_tdata[0]),
    .eng_tvalid      (eng_tvalid[0]),
    .eng_tlast       (eng_tlast[0]),
    .eng_tready      (eng_tready[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_data        (cfg_data[0]),
    .sts_busy        (sts_busy[0]),
    .sts_dropped     (sts_dropped[0]),
    .sts_pair_cycles (sts_pair_cycles[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  vsi_channel u_chan1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .prof_tdata      (prof1_tdata),
    .prof_tvalid     (prof1_tvalid),
    .prof_tlast      (prof1_tlast),
    .prof_tready     (prof1_tready),
    .eng_tdata       (eng_tdata[1]),
    .eng_tvalid      (eng_tvalid[1]),
    .eng_tlast       (eng_tlast[1]),
    .eng_tready      (eng_tready[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_data        (cfg_data[1]),
    .sts_busy        (sts_busy[1]),
    .sts_dropped     (sts_dropped[1]),
    .sts_pair_cycles (sts_pair_cycles[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  vsi_channel u_chan2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .prof_tdata      (prof2_tdata),
    .prof_tvalid     (prof2_tvalid),
    .prof_tlast      (prof2_tlast),
    .prof_tready     (prof2_tready),
    .eng_tdata       (eng_tdata[2]),
    .eng_tvalid      (eng_tvalid[2]),
    .eng_tlast       (eng_tlast[2]),
    .eng_tready      (eng_tready[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_data        (cfg_data[2]),
    .sts_busy        (sts_busy[2]),
    .sts_dropped     (sts_dropped[2]),
    .sts_pair_cycles (sts_pair_cycles[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  vsi_channel u_chan3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .prof_tdata      (prof3_tdata),
    .prof_tvalid     (prof3_tvalid),
    .prof_tlast      (prof3_tlast),
    .prof_tready     (prof3_tready),
    .eng_tdata       (eng_tdata[3]),
    .eng_tvalid      (eng_tvalid[3]),
    .eng_tlast       (eng_tlast[3]),
    .eng_tready      (eng_tready[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_data        (cfg_data[3]),
    .sts_busy        (sts_busy[3]),
    .sts_dropped     (sts_dropped[3]),
    .sts_pair_cycles (sts_pair_cycles[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  // The flow stitches the top's own chains, so their outputs start tied low
  assign scan_out[3:0] = 4'b0000;

  // ENERGY LINKS
  // The outer partitions are about 3 mm from the centre, the inner about 1.5 mm.
  top_link #(.STAGES(3)) u_link0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (eng_tvalid[0]),
    .in_data   (eng_tdata[0]),
    .in_last   (eng_tlast[0]),
    .in_ready  (eng_tready[0]),
    .out_valid (link_valid[0]),
    .out_data  (link_data[0]),
    .out_last  (link_last[0]),
    .out_ready (link_ready[0])
  );

  top_link #(.STAGES(2)) u_link1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (eng_tvalid[1]),
    .in_data   (eng_tdata[1]),
    .in_last   (eng_tlast[1]),
    .in_ready  (eng_tready[1]),
    .out_valid (link_valid[1]),
    .out_data  (link_data[1]),
    .out_last  (link_last[1]),
    .out_ready (link_ready[1])
  );

  top_link #(.STAGES(2)) u_link2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (eng_tvalid[2]),
    .in_data   (eng_tdata[2]),
    .in_last   (eng_tlast[2]),
    .in_ready  (eng_tready[2]),
    .out_valid (link_valid[2]),
    .out_data  (link_data[2]),
    .out_last  (link_last[2]),
    .out_ready (link_ready[2])
  );

  top_link #(.STAGES(3)) u_link3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (eng_tvalid[3]),
    .in_data   (eng_tdata[3]),
    .in_last   (eng_tlast[3]),
    .in_ready  (eng_tready[3]),
    .out_valid (link_valid[3]),
    .out_data  (link_data[3]),
    .out_last  (link_last[3]),
    .out_ready (link_ready[3])
  );

  // INTEGRATION
  top_clear u_clear (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .clearing    (clearing),
    .integ_clear (integ_clear),
    .image_clear (image_clear),
    .clear_addr  (clear_addr)
  );

  top_integrate u_integrate (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .eng_valid        (link_valid),
    .eng_data         (link_data),
    .eng_last         (link_last),
    .eng_ready        (link_ready),
    .control          (control),
    .energy_shift     (energy_shift),
    .integ_shift      (integ_shift),
    .frame_timeout    (frame_timeout),
    .clearing         (clearing),
    .integ_clear      (integ_clear),
    .clear_addr       (clear_addr[7:0]),
    .result_busy      (result_busy),
    .backproject_done (backproject_done),
    .backproject_read (backproject_read),
    .backproject_addr (backproject_addr),
    .integ_enable     (integ_enable),
    .integ_write      (integ_write),
    .integ_addr       (integ_addr),
    .integ_wdata      (integ_wdata),
    .integ_rdata      (integ_rdata),
    .integ_data       (integ_data),
    .image_start      (image_start),
    .image_skip       (image_skip),
    .image_late       (image_late),
    .image_enabled    (image_enabled)
  );

  vsi_sram_256x32 u_integ (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (integ_enable),
    .write   (integ_write),
    .addr    (integ_addr),
    .wdata   (integ_wdata),
    .rdata   (integ_rdata)
  );

  // BACK-PROJECTION AND PEAKS
  top_backproject u_backproject (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .image_start        (image_start),
    .image_enabled      (image_enabled),
    .table_write        (table_write),
    .table_write_addr   (table_write_addr),
    .table_write_data   (table_write_data),
    .table_enable       (table_enable),
    .table_write_enable (table_write_enable),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .integ_read         (backproject_read),
    .integ_addr         (backproject_addr),
    .integ_data         (integ_data),
    .image_write        (backproject_write),
    .image_addr         (backproject_image_addr),
    .image_wdata        (backproject_image_wdata),
    .pixel_valid        (pixel_valid),
    .pixel_value        (pixel_value),
    .pixel_index        (pixel_index),
    .busy               (backproject_busy),
    .table_busy         (table_busy),
    .done               (backproject_done)
  );

  vsi_sram_512x64 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (table_enable),
    .write   (table_write_enable),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  top_peaks u_peaks (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .image_start (image_start),
    .pixel_valid (pixel_valid),
    .pixel_value (pixel_value),
    .pixel_index (pixel_index),
    .peak_value  (peak_value),
    .peak_index  (peak_index)
  );

  // RESULT STREAM
  top_result_stream u_result_stream (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .image_start       (image_start),
    .frame_number      (images),
    .image_late        (image_late),
    .image_enabled     (image_enabled),
    .backproject_done  (backproject_done),
    .peak_value        (peak_value),
    .peak_index        (peak_index),
    .image_clear       (image_clear),
    .clear_addr        (clear_addr),
    .backproject_write (backproject_write),
    .backproject_addr  (backproject_image_addr),
    .backproject_wdata (backproject_image_wdata),
    .image_enable      (image_enable),
    .image_write       (image_write),
    .image_addr        (image_addr),
    .image_wdata       (image_wdata),
    .image_rdata       (image_rdata),
    .res_tdata         (res_tdata),
    .res_tvalid        (res_tvalid),
    .res_tlast         (res_tlast),
    .res_tuser         (res_tuser),
    .res_tready        (res_tready),
    .pending           (result_busy)
  );

  vsi_sram_512x64 u_image (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (image_enable),
    .write   (image_write),
    .addr    (image_addr),
    .wdata   (image_wdata),
    .rdata   (image_rdata)
  );

endmodule
