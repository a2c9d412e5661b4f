`timescale 1ns/1ps
// Unit bench of vsi_top with pass-through partitions: model cases and reset cases.
module top_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic [31:0] prof_tdata [4];
  logic [3:0]  prof_tvalid = '0;
  logic [3:0]  prof_tlast = '0;
  logic [3:0]  prof_tready;

  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tuser;
  logic        res_tready = 1'b1;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [19:0] scan_out;

  int          errors = 0;
  logic [33:0] expected [$];

  always #5 clk = ~clk;

  // pclk runs at 50 MHz with a phase that drifts against clk
  initial begin
    #3.3;
    forever #10.07 pclk = ~pclk;
  end

  vsi_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .prof0_tdata    (prof_tdata[0]),
    .prof0_tvalid   (prof_tvalid[0]),
    .prof0_tlast    (prof_tlast[0]),
    .prof0_tready   (prof_tready[0]),
    .prof1_tdata    (prof_tdata[1]),
    .prof1_tvalid   (prof_tvalid[1]),
    .prof1_tlast    (prof_tlast[1]),
    .prof1_tready   (prof_tready[1]),
    .prof2_tdata    (prof_tdata[2]),
    .prof2_tvalid   (prof_tvalid[2]),
    .prof2_tlast    (prof_tlast[2]),
    .prof2_tready   (prof_tready[2]),
    .prof3_tdata    (prof_tdata[3]),
    .prof3_tvalid   (prof_tvalid[3]),
    .prof3_tlast    (prof_tlast[3]),
    .prof3_tready   (prof_tready[3]),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tuser      (res_tuser),
    .res_tready     (res_tready),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
  );

  // RESULT MONITOR
  always @(negedge clk) begin
    if (!res_tvalid && (res_tdata != 0 || res_tlast || res_tuser)) begin
      $display("ERROR result beat fields not zero while tvalid is low");
      errors++;
    end
    if (res_tvalid && res_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result beat %h", res_tdata);
        errors++;
      end else begin
        if (expected[0] != {res_tuser, res_tlast, res_tdata}) begin
          $display("ERROR result beat %h last %0d user %0d, expected %h", res_tdata, res_tlast, res_tuser, expected[0]);
          errors++;
        end
        expected.pop_front();
      end
    end
  end

  // APB ports stay quiet in reset
  always @(negedge pclk) begin
    if (!presetn && (pready || pslverr)) begin
      $display("ERROR pready or pslverr high during APB reset");
      errors++;
    end
    if (!pready && (prdata != 0 || pslverr)) begin
      $display("ERROR prdata or pslverr set without pready");
      errors++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && res_tvalid) begin
      $display("ERROR res_tvalid high during core reset");
      errors++;
    end
  end

  // APB MASTER
  // Returns early with done low when presetn falls during the access.
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output logic done);
    int wait_cycles;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    paddr   = addr;
    pwrite  = write;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    wait_cycles = 0;
    done = 1'b0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        break;
      end
      if (pready) begin
        done = 1'b1;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 10000) begin
        $display("ERROR APB access to %h never ended", addr);
        errors++;
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] addr, input logic [31:0] data, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    logic        done;
    apb(1'b1, addr, data, rdata, error, done);
    if (!done || error !== error_expected) begin
      $display("ERROR write %h: pslverr %b, expected %b", addr, error, error_expected);
      errors++;
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] data, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    logic        done;
    apb(1'b0, addr, 32'h0, rdata, error, done);
    if (!done || error !== error_expected || rdata !== data) begin
      $display("ERROR read %h: %h pslverr %b, expected %h pslverr %b", addr, rdata, error, data, error_expected);
      errors++;
    end
  endtask

  // ENERGY SOURCE
  task automatic deliver(input int channel, input logic [31:0] energies [64]);
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      #1;
      prof_tdata[channel]  = energies[i];
      prof_tvalid[channel] = 1'b1;
      prof_tlast[channel]  = (i == 63);
      @(negedge clk);
      while (!prof_tready[channel]) begin
        @(negedge clk);
      end
    end
    @(posedge clk);
    #1;
    prof_tvalid[channel] = 1'b0;
    prof_tlast[channel]  = 1'b0;
  endtask

  task automatic core_reset_and_clear();
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (800) @(posedge clk);
  endtask

  // MODEL CASE
  task automatic run_case(input string path);
    int          file;
    int          code;
    logic [31:0] command;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] energies [64];
    logic [31:0] data;
    logic [31:0] last;
    logic [31:0] user;
    int          drained;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    forever begin
      code = $fscanf(file, "%h %h %h %h", command, a, b, c);
      if (code != 4 || command == 0) begin
        break;
      end
      case (command)
        1: check_write(a[11:0], b, c[0]);
        2: check_read(a[11:0], b, c[0]);
        3: begin
          for (int i = 0; i < 64; i++) begin
            code = $fscanf(file, "%h", energies[i]);
          end
          deliver(a, energies);
        end
        4: begin
          for (int i = 0; i < a; i++) begin
            code = $fscanf(file, "%h %h %h", data, last, user);
            expected.push_back({user[0], last[0], data});
          end
        end
        5: repeat (a) @(posedge clk);
        6: begin
          @(posedge clk);
          #1 res_tready = a[0];
        end
        default: begin
          $display("ERROR unknown command %0d", command);
          errors++;
        end
      endcase
    end
    $fclose(file);

    drained = 0;
    while (expected.size() != 0 && drained < 20000) begin
      @(posedge clk);
      drained++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d result beats never came", expected.size());
      errors++;
    end
  endtask

  // RESET CASES
  // One APB reset, core reset or both, asserted offset pclk cycles into a CONTROL write.
  task automatic reset_during_write(input int offset, input logic apb_reset, input logic core_reset);
    logic [31:0] rdata;
    logic        error;
    logic        done;
    logic [31:0] value;
    logic [31:0] old_value;

    value = {28'b0, 4'(offset + 1)};
    apb(1'b0, 12'h004, 32'h0, old_value, error, done);
    fork
      apb(1'b1, 12'h004, value, rdata, error, done);
      begin
        repeat (offset) @(posedge pclk);
        #4.1;
        if (apb_reset) presetn = 1'b0;
        if (core_reset) rst_n = 1'b0;
        fork
          begin
            repeat (8) @(posedge pclk);
            #1 presetn = 1'b1;
          end
          begin
            repeat (16) @(posedge clk);
            #1 rst_n = 1'b1;
          end
        join
      end
    join

    // An access in the first cycle after the reset ends
    apb(1'b0, 12'h004, 32'h0, rdata, error, done);
    if (!done) begin
      $display("ERROR first access after reset (offset %0d) did not end", offset);
      errors++;
    end else if (!core_reset && (error || (rdata != value && rdata != old_value))) begin
      $display("ERROR CONTROL after APB reset at offset %0d: %h pslverr %b", offset, rdata, error);
      errors++;
    end else if (core_reset && !error && rdata != 0) begin
      $display("ERROR CONTROL after core reset at offset %0d: %h", offset, rdata);
      errors++;
    end

    // Every register works again, and a core reset has restored CONTROL
    repeat (4) @(posedge pclk);
    if (core_reset) begin
      check_read(12'h004, 32'h0, 1'b0);
    end
    check_write(12'h004, {28'b0, 4'(offset)}, 1'b0);
    check_read(12'h004, {28'b0, 4'(offset)}, 1'b0);
    check_read(12'h000, 32'h5653_4931, 1'b0);
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    logic        error;
    logic        done;

    // Access while the core is held in reset
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    check_read(12'h000, 32'h0, 1'b1);
    check_write(12'h004, 32'h3, 1'b1);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    check_read(12'h004, 32'h0, 1'b0);
    check_read(12'h03C, 32'h0, 1'b1);
    check_read(12'h006, 32'h0, 1'b1);

    for (int offset = 0; offset < 14; offset++) begin
      reset_during_write(offset, 1'b1, 1'b0);
      reset_during_write(offset, 1'b0, 1'b1);
      reset_during_write(offset, 1'b1, 1'b1);
    end
  endtask

  initial begin
    string test;
    string path;
    for (int n = 0; n < 4; n++) begin
      prof_tdata[n] = '0;
    end
    presetn = 1'b0;
    rst_n = 1'b0;
    repeat (8) @(posedge pclk);
    presetn = 1'b1;
    #7 rst_n = 1'b1;
    repeat (800) @(posedge clk);

    if (!$value$plusargs("test=%s", test)) begin
      test = "case";
    end
    if (test == "resets") begin
      run_resets();
    end else begin
      if (!$value$plusargs("case=%s", path)) begin
        path = "cases/sum_saturation.txt";
      end
      run_case(path);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
