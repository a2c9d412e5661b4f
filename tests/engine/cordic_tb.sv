`timescale 1ns / 1ps

module cordic_tb;

  localparam int MAX_VECTORS = 8192;

  logic               clk;
  logic               rst_n;
  logic               start;
  logic signed [39:0] alpha;
  logic signed [39:0] beta;
  logic signed [39:0] gamma;
  logic               busy;
  logic               done;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  initial clk = 1'b0;
  always #5 clk = !clk;

  chan_cordic dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .flush  (1'b0),
    .start  (start),
    .alpha  (alpha),
    .beta   (beta),
    .gamma  (gamma),
    .busy   (busy),
    .done   (done),
    .cosine (cosine),
    .sine   (sine)
  );

  logic [151:0] table_words [MAX_VECTORS];
  string        case_dir;
  int           count;
  int           errors;
  int           cycles;

  initial begin
    int file;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case directory");
      $finish;
    end
    $readmemh({case_dir, "/cordic.hex"}, table_words);
    file = $fopen({case_dir, "/count.txt"}, "r");
    void'($fscanf(file, "%d", count));
    $fclose(file);

    errors = 0;
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      alpha = table_words[index][151:112];
      beta = table_words[index][111:72];
      gamma = table_words[index][71:32];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      if (cosine !== table_words[index][31:16] || sine !== table_words[index][15:0]) begin
        if (errors < 10) begin
          $display("vector %0d (%0d, %0d, %0d): got %0d %0d expected %0d %0d", index, alpha, beta,
                   gamma, cosine, sine, $signed(table_words[index][31:16]),
                   $signed(table_words[index][15:0]));
        end
        errors++;
      end
    end

    $display("%0d vectors, %0d cycles each, %0d mismatches", count, cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
