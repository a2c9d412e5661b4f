`timescale 1ns/1ps
module xcheck_tb;

  localparam int CYCLES = 6000;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #5 clk = ~clk;

  initial begin
    #3.3;
    forever #10 pclk = ~pclk;
  end

  // STIMULUS
  logic [31:0] prof_tdata = '0;
  logic        prof_tvalid = 1'b0;
  logic        top_tvalid = 1'b0;
  logic        prof_tlast = 1'b0;
  logic        res_tready = 1'b1;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;

  // TOP
  wire [3:0]  top_tready;
  wire [31:0] res_tdata;
  wire        res_tvalid;
  wire        res_tlast;
  wire        res_tuser;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [19:0] top_scan_out;

  vsi_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .prof0_tdata  (prof_tdata),
    .prof0_tvalid (top_tvalid),
    .prof0_tlast  (prof_tlast),
    .prof0_tready (top_tready[0]),
    .prof1_tdata  (prof_tdata),
    .prof1_tvalid (top_tvalid),
    .prof1_tlast  (prof_tlast),
    .prof1_tready (top_tready[1]),
    .prof2_tdata  (32'h0),
    .prof2_tvalid (1'b0),
    .prof2_tlast  (1'b0),
    .prof2_tready (top_tready[2]),
    .prof3_tdata  (32'h0),
    .prof3_tvalid (1'b0),
    .prof3_tlast  (1'b0),
    .prof3_tready (top_tready[3]),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tuser    (res_tuser),
    .res_tready   (res_tready),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'b0),
    .scan_out     (top_scan_out)
  );

  // PARTITION
  wire        chan_tready;
  wire [31:0] eng_tdata;
  wire        eng_tvalid;
  wire        eng_tlast;
  wire        sts_busy;
  wire        sts_dropped;
  wire [9:0]  sts_pair_cycles;
  wire [3:0]  chan_scan_out;

  vsi_channel partition (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (chan_scan_out),
    .prof_tdata      (prof_tdata),
    .prof_tvalid     (prof_tvalid),
    .prof_tlast      (prof_tlast),
    .prof_tready     (chan_tready),
    .eng_tdata       (eng_tdata),
    .eng_tvalid      (eng_tvalid),
    .eng_tlast       (eng_tlast),
    .eng_tready      (1'b1),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .sts_busy        (sts_busy),
    .sts_dropped     (sts_dropped),
    .sts_pair_cycles (sts_pair_cycles)
  );

  // CHECK
  // Outputs are judged from the first falling edge after both resets have been asserted.
  logic armed = 1'b0;
  int unknowns = 0;
  int checked = 0;
  int accesses = 0;
  int beats = 0;

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      if ((^{top_tready, res_tvalid, res_tlast, res_tuser, pready, pslverr, chan_tready, eng_tvalid, eng_tlast,
             sts_busy, sts_dropped}) === 1'bx) begin
        unknowns++;
        if (unknowns <= 10)
          $display("XCHECK unknown at %0t: prof_tready %b res_tvalid %b res_tlast %b res_tuser %b pready %b pslverr %b eng_tvalid %b eng_tlast %b sts_busy %b sts_dropped %b chan_tready %b",
                   $time, top_tready, res_tvalid, res_tlast, res_tuser, pready, pslverr, eng_tvalid, eng_tlast,
                   sts_busy, sts_dropped, chan_tready);
      end
    end
  end

  // APB ACCESS
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 200);
    accesses += pready === 1'b1;
    $display("XCHECK access %s %h: pready %b pslverr %b prdata %h after %0d cycles", write ? "write" : "read", addr,
             pready, pslverr, prdata, waited);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic beat(input logic to_top, input logic [31:0] data, input logic last);
    int waited;
    @(posedge clk);
    #1;
    prof_tdata = data;
    prof_tlast = last;
    prof_tvalid = !to_top;
    top_tvalid = to_top;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(to_top ? top_tready[0] === 1'b1 && top_tready[1] === 1'b1 : chan_tready === 1'b1) && waited < 3000);
    beats += waited < 3000;
    #1;
    prof_tvalid = 1'b0;
    top_tvalid = 1'b0;
    prof_tlast = 1'b0;
    prof_tdata = '0;
  endtask

  task automatic configure(input logic [3:0] addr, input logic [15:0] data);
    @(posedge clk);
    #1;
    cfg_valid = 1'b1;
    cfg_addr = addr;
    cfg_data = data;
    @(posedge clk);
    #1;
    cfg_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(negedge clk);
    armed = 1'b1;
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    presetn = 1'b1;

    // accesses during the clearing
    apb(1'b0, 12'h000, 0);
    apb(1'b1, 12'h00C, 1);
    apb(1'b0, 12'h008, 0);
    apb(1'b1, 12'h004, 32'h3);
    configure(4'd1, 16'd1);
    configure(4'd0, 16'd1);

    // a table word, an unmapped address and the status
    apb(1'b1, 12'h040, 0);
    apb(1'b1, 12'h044, 32'h8080_8080);
    apb(1'b1, 12'h048, 32'h8181_8181);
    apb(1'b0, 12'h0C0, 0);

    // a discarded profile and a good one, into a partition that has just cleared
    for (int target = 0; target < 2; target++)
      for (int frame = 0; frame < 2; frame++)
        for (int index = 0; index < 64; index++)
          beat(target, 32'h0100_0000 * (index % 7) - 32'h0300_0000 + frame * 32'h0001_0000, index == 63);
    apb(1'b0, 12'h008, 0);

    while ($time < CYCLES * 10)
      @(posedge clk);
    $display("XCHECK %0d cycles checked, %0d APB accesses and %0d profile beats done, %0d cycles with an unknown control output",
             checked, accesses, beats, unknowns);
    if (unknowns == 0 && checked > 0 && accesses == 9 && beats == 256)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
