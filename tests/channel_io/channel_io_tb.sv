// Command-driven bench of vsi_channel that logs every transfer for the model check.
`timescale 1ns / 1ps

module channel_io_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] prof_tdata = '0;
  logic        prof_tvalid = 1'b0;
  logic        prof_tlast = 1'b0;
  logic        prof_tready;
  logic [31:0] eng_tdata;
  logic        eng_tvalid;
  logic        eng_tlast;
  logic        eng_tready = 1'b1;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        sts_busy;
  logic        sts_dropped;
  logic [9:0]  sts_pair_cycles;
  logic [3:0]  scan_out;

  vsi_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .prof_tdata      (prof_tdata),
    .prof_tvalid     (prof_tvalid),
    .prof_tlast      (prof_tlast),
    .prof_tready     (prof_tready),
    .eng_tdata       (eng_tdata),
    .eng_tvalid      (eng_tvalid),
    .eng_tlast       (eng_tlast),
    .eng_tready      (eng_tready),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .sts_busy        (sts_busy),
    .sts_dropped     (sts_dropped),
    .sts_pair_cycles (sts_pair_cycles)
  );

  always #5 clk = ~clk;

  // MONITOR
  longint cycle = 0;
  int     errors = 0;
  int     ready_percent = 100;
  logic   busy_seen = 1'b0;
  logic   in_reset = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (prof_tvalid && prof_tready) begin
      $display("A %0d %0d %0d", cycle, prof_tdata, prof_tlast);
    end
    if (eng_tvalid && eng_tready) begin
      $display("E %0d %0d %0d", cycle, eng_tdata, eng_tlast);
    end
    if (sts_dropped) begin
      $display("D %0d", cycle);
    end
    if (sts_busy != busy_seen) begin
      $display("S %0d %0d", cycle, sts_busy);
      busy_seen <= sts_busy;
    end
    if (in_reset && (prof_tready || eng_tvalid || sts_busy)) begin
      $display("ERROR %0d port active in reset", cycle);
      errors++;
    end
    if (!in_reset && $isunknown({prof_tready, eng_tvalid, eng_tlast, sts_busy, sts_dropped})) begin
      $display("ERROR %0d unknown control output", cycle);
      errors++;
    end
    if (eng_tvalid && $isunknown(eng_tdata)) begin
      $display("ERROR %0d unknown energy", cycle);
      errors++;
    end
    if (!eng_tvalid && (eng_tdata != 0 || eng_tlast)) begin
      $display("ERROR %0d energy data without valid", cycle);
      errors++;
    end
    if (scan_out != 0) begin
      $display("ERROR %0d scan_out not tied low", cycle);
      errors++;
    end
  end

  always @(negedge clk) begin
    eng_tready <= ($urandom_range(99) < ready_percent);
  end

  // COMMANDS
  int     file;
  int     count;
  byte    op;
  longint first;
  longint second;
  longint timeout_cycles;
  longint beat_start;
  logic   accepted;
  string  path;

  task automatic wait_idle();
    longint start = cycle;
    while (sts_busy || eng_tvalid || !prof_tready) begin
      @(negedge clk);
      if (cycle - start > timeout_cycles) begin
        $display("ERROR %0d idle wait timed out", cycle);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("commands=%s", path)) begin
      $fatal(1, "no +commands file");
    end
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 20000000;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (2) @(negedge clk);
    $display("X %0d", cycle);

    while (!$feof(file)) begin
      count = $fscanf(file, " %c %d %d\n", op, first, second);
      if (count < 1) begin
        break;
      end
      case (op)
        "B": begin
          beat_start = cycle;
          prof_tdata  = first[31:0];
          prof_tlast  = second[0];
          prof_tvalid = 1'b1;
          forever begin
            accepted = prof_tready;
            @(negedge clk);
            if (accepted) begin
              break;
            end
            if (cycle - beat_start > timeout_cycles) begin
              $display("ERROR %0d beat not accepted", cycle);
              errors++;
              break;
            end
          end
          prof_tvalid = 1'b0;
          prof_tlast  = 1'b0;
        end
        "C": begin
          $display("M %0d C %0d %0d", cycle, first, second);
          cfg_valid = 1'b1;
          cfg_addr  = first[3:0];
          cfg_data  = second[15:0];
          @(negedge clk);
          cfg_valid = 1'b0;
        end
        "G": begin
          repeat (first) @(negedge clk);
        end
        "P": begin
          ready_percent = int'(first);
        end
        "W": begin
          wait_idle();
        end
        "R": begin
          $display("M %0d R", cycle);
          rst_n = 1'b0;
          in_reset = 1'b1;
          repeat (first) @(negedge clk);
          rst_n = 1'b1;
          in_reset = 1'b0;
          repeat (2) @(negedge clk);
        end
        default: begin
          $display("ERROR unknown command %c", op);
          errors++;
        end
      endcase
    end

    repeat (2) @(negedge clk);
    $display("T %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
