`timescale 1ns/10ps
module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 16384;

  // SHIFT MODE
  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_TOP
  vsi_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (clk),
    .presetn      (rst_n),
    .prof0_tdata  (32'h0),
    .prof0_tvalid (1'b0),
    .prof0_tlast  (1'b0),
    .prof0_tready (),
    .prof1_tdata  (32'h0),
    .prof1_tvalid (1'b0),
    .prof1_tlast  (1'b0),
    .prof1_tready (),
    .prof2_tdata  (32'h0),
    .prof2_tvalid (1'b0),
    .prof2_tlast  (1'b0),
    .prof2_tready (),
    .prof3_tdata  (32'h0),
    .prof3_tvalid (1'b0),
    .prof3_tlast  (1'b0),
    .prof3_tready (),
    .res_tdata    (),
    .res_tvalid   (),
    .res_tlast    (),
    .res_tuser    (),
    .res_tready   (1'b0),
    .paddr        (12'h0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'h0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  vsi_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .prof_tdata      (32'h0),
    .prof_tvalid     (1'b0),
    .prof_tlast      (1'b0),
    .prof_tready     (),
    .eng_tdata       (),
    .eng_tvalid      (),
    .eng_tlast       (),
    .eng_tready      (1'b0),
    .cfg_valid       (1'b0),
    .cfg_addr        (4'h0),
    .cfg_data        (16'h0),
    .sts_busy        (),
    .sts_dropped     (),
    .sts_pair_cycles ()
  );
`endif

  // CHAINS FROM THE NETLIST
  int   length [CHAINS];
  bit   inverted [CHAINS];
  int   span [CHAINS];  // netlist length, or the longest one where the netlist gave none
  int   pattern_length [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   cycles;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    for (int chain_index = 0; chain_index < CHAINS; chain_index++)
      length[chain_index] = -1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SHIFT FAIL no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SHIFT FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3)
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverted[chain] = chain_inverted != 0;
      end
    $fclose(file);
  endtask

  // PATTERNS
  // Background 0011 with inverted marker bits whose spacing grows by one each time. The
  // first marker and gap depend on the chain, so a chain that feeds another one's output
  // does not pass on the other's pattern.
  task automatic make_patterns();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > longest)
        longest = length[chain];
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int marker = 3 + chain;
      int gap = 5 + chain;
      span[chain] = length[chain] >= 0 ? length[chain] : longest;
      pattern_length[chain] = span[chain] + MARGIN;
      if (pattern_length[chain] + span[chain] + MARGIN > cycles)
        cycles = pattern_length[chain] + span[chain] + MARGIN;
      for (int index = 0; index < MAX_CYCLES; index++) begin
        pattern[chain][index] = index[1];
        if (index == marker) begin
          pattern[chain][index] = ~index[1];
          marker += gap;
          gap++;
        end
      end
    end
  endtask

  // SHIFT AT 25 MHZ
  // The inputs change with the falling edge and scan_out is sampled 5 ns before the rising edge.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern_length[chain] ? pattern[chain][cycle] : 1'b0;
      #15;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = inverted[chain] ? ~scan_out[chain] : scan_out[chain];
      #5 clk = 1'b1;
      #20 clk = 1'b0;
    end
  endtask

  // CHECK
  function automatic int arrival(int chain);
    int index;
    for (int delay = 0; delay + pattern_length[chain] <= cycles; delay++) begin
      index = 0;
      while (index < pattern_length[chain] && observed[chain][delay + index] === pattern[chain][index])
        index++;
      if (index == pattern_length[chain])
        return delay;
    end
    return -1;
  endfunction

  function automatic string first_difference(int chain);
    int cycle;
    logic seen;
    for (int index = 0; index < pattern_length[chain]; index++) begin
      cycle = span[chain] + index;
      seen = observed[chain][cycle];
      if ($isunknown(seen))
        return $sformatf("%s at scan_out[%0d] in cycle %0d", seen === 1'bz ? "Z" : "X", chain, cycle);
      if (seen !== pattern[chain][index])
        return $sformatf("scan_out[%0d] is %b in cycle %0d, expected %b", chain, seen, cycle,
                         pattern[chain][index]);
    end
    return "no difference";
  endfunction

  initial begin
    int failures;
    int measured;
    string verdict;
    string polarity;
    failures = 0;
    read_chains();
    make_patterns();
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("shift: %0d chains, %0d cycles of 40 ns", CHAINS, cycles);
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = arrival(chain);
      polarity = inverted[chain] ? " inverted" : "";
      if (length[chain] < 0)
        verdict = $sformatf("FAIL, no length from the netlist, %s", first_difference(chain));
      else if (measured == length[chain])
        verdict = "pass";
      else if (measured >= 0)
        verdict = $sformatf("FAIL, %s", first_difference(chain));
      else
        verdict = $sformatf("FAIL, pattern not seen, %s", first_difference(chain));
      if (verdict != "pass")
        failures++;
      $display("shift: chain %0d netlist %0d measured %0d%s %s", chain, length[chain], measured,
               polarity, verdict);
    end
    if (failures == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL %0d chains", failures);
    $finish;
  end

endmodule
