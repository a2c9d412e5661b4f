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
  logic        capturing = 1'b0;
  logic [33:0] captured [$];

  // CLOCKS
  // The default pclk period is slightly off 20 ns, so its phase drifts against clk.
  real         clk_period = 10.0;
  real         pclk_period = 20.14;
  real         pclk_delay = 3.3;

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    void'($value$plusargs("pclk_period=%f", pclk_period));
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(pclk_delay);
        forever #(pclk_period / 2) pclk = ~pclk;
      end
    join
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
    if (res_tvalid && res_tready && capturing) begin
      captured.push_back({res_tuser, res_tlast, res_tdata});
    end else if (res_tvalid && res_tready) begin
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

  // TABLE WRITE CUT BY A CORE RESET
  // Every entry is valid. Channels 0 and 1 spell out the pixel and whether the entries are new.
  function automatic logic [31:0] table_entries(input int pixel, input logic fresh);
    logic [9:0] p;
    logic [5:0] cells [4];
    p = 10'(pixel);
    cells[0] = p[5:0];
    cells[1] = {fresh, 1'b0, p[9:6]};
    cells[2] = p[5:0] ^ (fresh ? 6'h3F : 6'h15);
    cells[3] = {p[9:6], fresh, !fresh};
    return {2'b10, cells[3], 2'b10, cells[2], 2'b10, cells[1], 2'b10, cells[0]};
  endfunction

  // Cell energies stay below 65 in their own byte, so a pixel sum never carries between channels.
  function automatic logic [31:0] cell_energy(input int channel, input int range_cell);
    return 32'(range_cell + 1) << (8 * channel);
  endfunction

  function automatic logic [31:0] pixel_value(input logic [31:0] entries);
    logic [31:0] sum;
    sum = 0;
    for (int channel = 0; channel < 4; channel++) begin
      if (entries[8 * channel + 7]) begin
        sum += cell_energy(channel, int'(entries[8 * channel +: 6]));
      end
    end
    return sum;
  endfunction

  function automatic logic [63:0] word_image(input int word, input logic fresh);
    return {pixel_value(table_entries(2 * word + 1, fresh)), pixel_value(table_entries(2 * word, fresh))};
  endfunction

  task automatic read_image(output logic [63:0] words [512]);
    logic [31:0] energies [4][64];
    int          waited;

    for (int channel = 0; channel < 4; channel++) begin
      for (int range_cell = 0; range_cell < 64; range_cell++) begin
        energies[channel][range_cell] = cell_energy(channel, range_cell);
      end
    end
    check_write(12'h02C, 32'h0, 1'b0);
    check_write(12'h030, 32'h0, 1'b0);
    check_write(12'h004, 32'hF, 1'b0);

    captured.delete();
    capturing = 1'b1;
    fork
      deliver(0, energies[0]);
      deliver(1, energies[1]);
      deliver(2, energies[2]);
      deliver(3, energies[3]);
    join
    waited = 0;
    while (captured.size() < 1041 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    capturing = 1'b0;

    if (captured.size() != 1041) begin
      $display("ERROR image has %0d beats, expected 1041", captured.size());
      errors++;
    end else if (!captured[0][33] || captured[0][3:0] != 4'hF || !captured[1040][32]) begin
      $display("ERROR image header %h or last beat %h malformed", captured[0], captured[1040]);
      errors++;
    end
    for (int word = 0; word < 512; word++) begin
      words[word] = '0;
      if (captured.size() > 2 * word + 2) begin
        words[word] = {captured[2 * word + 2][31:0], captured[2 * word + 1][31:0]};
      end
    end
  endtask

  // A good STATUS read with bit 6 high must be seen before the one with bit 6 low.
  task automatic wait_clearing();
    logic [31:0] status;
    logic        error;
    logic        done;
    logic        seen;
    seen = 1'b0;
    for (int poll = 0; poll < 1000; poll++) begin
      apb(1'b0, 12'h008, 32'h0, status, error, done);
      if (done && !error && status[6]) begin
        seen = 1'b1;
      end else if (done && !error && seen) begin
        return;
      end
    end
    $display("ERROR clearing after core reset not seen to start and end in STATUS");
    errors++;
  endtask

  task automatic timed_table_write(input logic [31:0] data, output real latency);
    real start;
    fork
      check_write(12'h048, data, 1'b0);
      begin
        @(posedge psel);
        start = $realtime;
        @(posedge pready);
        latency = $realtime - start;
      end
    join
  endtask

  // Middle of the given gap between clock edges after start, or -1 when the gaps end before stop
  function automatic real gap_middle(input real start, input real stop, input int gap);
    real edges [$];
    real previous;
    int  found;

    for (int n = int'($floor(start / (clk_period / 2))); n * clk_period / 2 <= stop; n++) begin
      edges.push_back(n * clk_period / 2);
    end
    for (int n = int'($floor((start - pclk_delay) / (pclk_period / 2))); pclk_delay + n * pclk_period / 2 <= stop; n++) begin
      edges.push_back(pclk_delay + n * pclk_period / 2);
    end
    edges.sort();

    previous = start;
    found = 0;
    foreach (edges[i]) begin
      if (edges[i] > previous + 0.01) begin
        if (found == gap) begin
          return (previous + edges[i]) / 2;
        end
        found++;
      end
      if (edges[i] > previous) begin
        previous = edges[i];
      end
    end
    return -1.0;
  endfunction

  // With gap at -1 the reset comes offset after psel rises, otherwise in the middle of that gap.
  // Past the last gap the reset comes span after psel and past_end is set.
  task automatic cut_table_write(input int word, input real offset, input int gap, input real span,
                                 output real used, output logic ended_normally, output logic past_end);
    logic [31:0] rdata;
    logic        error;
    logic        done;
    real         middle;

    check_write(12'h040, 32'(word), 1'b0);
    check_write(12'h044, table_entries(2 * word, 1'b1), 1'b0);
    past_end = 1'b0;
    used = offset;
    fork
      apb(1'b1, 12'h048, table_entries(2 * word + 1, 1'b1), rdata, error, done);
      begin
        @(posedge psel);
        if (gap >= 0) begin
          middle = gap_middle($realtime, $realtime + span, gap);
          past_end = middle < 0;
          used = past_end ? span : middle - $realtime;
        end
        #(used);
        rst_n = 1'b0;
        #(16 * clk_period > 5 * pclk_period ? 16 * clk_period : 5 * pclk_period);
        rst_n = 1'b1;
      end
    join
    if (!done) begin
      $display("ERROR cut table write to word %0d never ended", word);
      errors++;
    end
    ended_normally = done && !error;
    wait_clearing();
  endtask

  task automatic run_table_reset();
    logic [63:0] shown [512];
    int          case_of_word [512];
    real         offsets [$];
    logic        normal [$];
    real         latency;
    real         longest;
    int          steps;
    int          word;
    real         offset;
    logic        ended_normally;
    logic        past_end;
    int          normal_count;
    int          stored;
    int          lost;
    int          garbled;
    int          changed;
    string       ending;

    // Known contents
    check_write(12'h040, 32'h0, 1'b0);
    for (int w = 0; w < 512; w++) begin
      check_write(12'h044, table_entries(2 * w, 1'b0), 1'b0);
      check_write(12'h048, table_entries(2 * w + 1, 1'b0), 1'b0);
    end
    read_image(shown);
    for (int w = 0; w < 512; w++) begin
      if (shown[w] != word_image(w, 1'b0)) begin
        $display("ERROR word %0d before the cuts shows %h, expected %h", w, shown[w], word_image(w, 1'b0));
        errors++;
      end
    end

    // Uncut writes of the same contents to words 0 to 7
    longest = 0;
    check_write(12'h040, 32'h0, 1'b0);
    for (int w = 0; w < 8; w++) begin
      check_write(12'h044, table_entries(2 * w, 1'b0), 1'b0);
      timed_table_write(table_entries(2 * w + 1, 1'b0), latency);
      if (latency > longest) begin
        longest = latency;
      end
    end

    // Cuts a quarter clk cycle apart up to the clk cycle in which pready comes, then one in
    // every gap between clock edges up to a clk cycle after it. The gaps catch windows
    // narrower than a quarter cycle, which open between a pclk edge and the next clk edge.
    steps = 4 * int'($ceil(longest / clk_period));
    for (int w = 0; w < 512; w++) begin
      case_of_word[w] = -1;
    end
    past_end = 1'b0;
    for (int k = 0; !past_end; k++) begin
      word = 8 + 2 * k;
      if (word > 511) begin
        $display("ERROR cuts do not fit in the table");
        errors++;
        break;
      end
      case_of_word[word] = k;
      if (k <= steps) begin
        cut_table_write(word, k * clk_period / 4, -1, 0.0, offset, ended_normally, past_end);
      end else begin
        cut_table_write(word, 0.0, k - steps - 1, longest + clk_period, offset, ended_normally, past_end);
      end
      offsets.push_back(offset);
      normal.push_back(ended_normally);
    end

    // Every word in one image
    read_image(shown);
    normal_count = 0;
    stored = 0;
    lost = 0;
    garbled = 0;
    changed = 0;
    for (int w = 0; w < 512; w++) begin
      int k;
      k = case_of_word[w];
      if (k < 0) begin
        if (shown[w] != word_image(w, 1'b0)) begin
          $display("ERROR word %0d changed: shows %h, expected %h", w, shown[w], word_image(w, 1'b0));
          errors++;
          changed++;
        end
        continue;
      end
      if (normal[k]) begin
        normal_count++;
      end
      if (shown[w] == word_image(w, 1'b1)) begin
        stored++;
        continue;
      end
      if (normal[k]) begin
        lost++;
      end
      if (shown[w] != word_image(w, 1'b0)) begin
        garbled++;
      end
      if (normal[k] || shown[w] != word_image(w, 1'b0)) begin
        ending = "with pslverr";
        if (normal[k]) begin
          ending = "normally";
        end
        $display("ERROR word %0d, reset %.3f ns after psel, write ended %s: shows %h, old %h, new %h",
                 w, offsets[k], ending, shown[w],
                 word_image(w, 1'b0), word_image(w, 1'b1));
        errors++;
      end
    end
    if (normal_count == 0 || normal_count == normal.size()) begin
      $display("ERROR cuts did not give both endings (%0d of %0d ended normally)", normal_count, normal.size());
      errors++;
    end
    $display("table_reset clk %.2f ns pclk %.2f ns: %0d cases, %0d ended normally, %0d with pslverr, %0d stored, %0d lost, %0d garbled, %0d other words changed (longest uncut write %.1f ns)",
             clk_period, pclk_period, normal.size(), normal_count, normal.size() - normal_count,
             stored, lost, garbled, changed, longest);
  endtask

  // APB RESET CUTS
  task automatic timed_access(input logic write, input logic [31:0] value, output real latency);
    real start;
    fork
      if (write) begin
        check_write(12'h034, value, 1'b0);
      end else begin
        check_read(12'h000, 32'h5653_4931, 1'b0);
      end
      begin
        @(posedge psel);
        start = $realtime;
        @(posedge pready);
        latency = $realtime - start;
      end
    join
  endtask

  // ID read or FRAME_TIMEOUT write cut by presetn
  task automatic cut_access(input logic write, input logic [31:0] value, input real offset, input int gap,
                            input real span, input real hold, output real used, output logic ended,
                            output logic [31:0] rdata, output logic error, output logic past_end);
    logic done;
    real  middle;

    past_end = 1'b0;
    used = offset;
    fork
      apb(write, write ? 12'h034 : 12'h000, value, rdata, error, done);
      begin
        @(posedge psel);
        if (gap >= 0) begin
          middle = gap_middle($realtime, $realtime + span, gap);
          past_end = middle < 0;
          used = past_end ? span : middle - $realtime;
        end
        #(used);
        presetn = 1'b0;
        #(hold);
        presetn = 1'b1;
      end
    join
    ended = done;
  endtask

  task automatic run_apb_reset();
    logic [31:0] mti_shift;
    logic [31:0] timeout;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] cut_data;
    logic        error;
    logic        done;
    logic        ended;
    logic        past_end;
    real         hold;
    real         latency;
    real         longest;
    real         step;
    real         span;
    real         offset;
    real         start;
    int          steps;
    int          cuts;
    int          ended_count;
    int          failed;
    int          errors_before;
    string       access;

    // Known values
    mti_shift = 32'h9;
    timeout = 32'h0012_3456;
    check_write(12'h014, mti_shift, 1'b0);
    check_write(12'h034, timeout, 1'b0);
    check_read(12'h014, mti_shift, 1'b0);
    check_read(12'h034, timeout, 1'b0);

    // Uncut accesses
    longest = 0;
    for (int n = 0; n < 16; n++) begin
      timed_access(n[0], timeout, latency);
      if (latency > longest) begin
        longest = latency;
      end
    end

    // Reset length, or 8 pclk cycles alone with +apb_reset_pclk_only as a bad input
    hold = 8 * pclk_period;
    if (!$test$plusargs("apb_reset_pclk_only") && 5 * clk_period > hold) begin
      hold = 5 * clk_period;
    end

    // Cuts a quarter cycle of the faster clock apart from the setup phase to a clk cycle past
    // the longest access, then one in every gap between clock edges over the same span.
    // The span is kept off the clock edges, because the last cut comes at its end and a reset
    // on a pclk edge races the port monitor.
    step = (clk_period < pclk_period ? clk_period : pclk_period) / 4;
    span = longest + clk_period + step / 2;
    steps = int'($ceil(span / step));
    cuts = 0;
    ended_count = 0;
    failed = 0;
    for (int kind = 0; kind < 2; kind++) begin
      past_end = 1'b0;
      for (int k = 0; !past_end; k++) begin
        errors_before = errors;
        value = 32'h00A0_0000 + 32'(2 * k + kind);
        access = kind ? "FRAME_TIMEOUT write" : "ID read";
        if (k <= steps) begin
          cut_access(kind[0], value, k * step, -1, 0.0, hold, offset, ended, cut_data, error, past_end);
        end else begin
          cut_access(kind[0], value, 0.0, k - steps - 1, span, hold, offset, ended, cut_data, error, past_end);
        end
        cuts++;
        if (ended) begin
          ended_count++;
        end

        // First access after release, which may take 3 pclk cycles more than the usual bound
        fork
          apb(1'b0, 12'h014, 32'h0, rdata, error, done);
          begin
            @(posedge psel);
            start = $realtime;
          end
        join
        latency = $realtime - start;
        if (!done || error || rdata !== mti_shift || latency > 9 * clk_period + 11 * pclk_period) begin
          $display("ERROR MTI_SHIFT after presetn %.3f ns into %s: %h pslverr %b, pready %b, %.1f ns",
                   offset, access, rdata, error, done, latency);
          errors++;
        end

        if (kind == 0 && ended && cut_data !== 32'h5653_4931) begin
          $display("ERROR ID read ended before presetn %.3f ns into it: %h", offset, cut_data);
          errors++;
        end
        if (kind == 1) begin
          apb(1'b0, 12'h034, 32'h0, rdata, error, done);
          if (!done || error || (rdata !== value && (ended || rdata !== timeout))) begin
            $display("ERROR FRAME_TIMEOUT after presetn %.3f ns into its write (ended %b): %h, old %h, new %h",
                     offset, ended, rdata, timeout, value);
            errors++;
          end
          if (rdata === value) begin
            timeout = value;
          end
        end
        check_read(12'h000, 32'h5653_4931, 1'b0);

        if (errors != errors_before) begin
          failed++;
        end
      end
    end
    $display("apb_reset clk %.2f ns pclk %.2f ns: presetn low %.1f ns, %0d cuts, %0d ended before the reset, %0d failed, %0d errors (longest uncut access %.1f ns)",
             clk_period, pclk_period, hold, cuts, ended_count, failed, errors, longest);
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
    end else if (test == "table_reset") begin
      run_table_reset();
    end else if (test == "apb_reset") begin
      run_apb_reset();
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
