`timescale 1ns / 1ps

module engine_tb;

  localparam int MAX_FRAMES = 8;
  localparam int FRAME_WORDS = 65;
  localparam int MEMORY_WORDS = 2048;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        enable;
  logic        clear_start;
  logic        clear_done;
  logic        frame_start;
  logic [3:0]  sweeps;
  logic [1:0]  components;
  logic [3:0]  row_word;
  logic [63:0] row_samples;
  logic        row_release;
  logic        clean_valid;
  logic [15:0] clean_sample;
  logic        clean_ready;
  logic        busy;
  logic [9:0]  pair_cycles;

  always #5 clk = !clk;

  chan_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .enable       (enable),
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
    .busy         (busy),
    .pair_cycles  (pair_cycles)
  );

  // ROW REGISTER
  logic [15:0] row [64];
  logic        row_held;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      row_samples[16 * lane +: 16] = row_held ? row[{row_word, 2'(lane)}] : 16'hdead;
    end
  end

  // CASE FILES
  logic [15:0] frames_file [MAX_FRAMES * FRAME_WORDS];
  logic [15:0] clean_file [MAX_FRAMES * 64];
  logic [63:0] memory_file [(MAX_FRAMES + 1) * MEMORY_WORDS];
  int          frame_count;
  int          abandon_after;
  int          errors = 0;
  string       case_dir;

  task automatic compare_memories(input int snapshot);
    int mismatches;
    logic [63:0] expected;
    logic [63:0] actual;
    mismatches = 0;
    for (int address = 0; address < MEMORY_WORDS; address++) begin
      expected = memory_file[snapshot * MEMORY_WORDS + address];
      if (address < 512) begin
        actual = dut.u_window.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      end else if (address < 1024) begin
        actual = dut.u_window.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address - 512];
      end else begin
        actual = dut.u_rotation_memory.u_rotation.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address - 1024];
      end
      if (actual !== expected) begin
        if (mismatches < 5) begin
          $display("memory mismatch after frame %0d word %0d: got %h expected %h",
                   snapshot, address, actual, expected);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("ERROR %0d memory words differ after frame %0d", mismatches, snapshot);
      errors += mismatches;
    end
  endtask

  // RANDOM READY
  int unsigned seed = 5;

  always @(posedge clk) begin
    clean_ready <= ($urandom(seed) % 4) != 0;
    seed = seed + 1;
  end

  // RUN
  longint cycle = 0;
  longint phase_cycles [16];
  longint release_cycle;

  always @(posedge clk) begin
    cycle++;
    phase_cycles[dut.u_sequencer.phase]++;
  end

  initial begin
    int received;
    longint frame_begin;
    longint sweep_cycles;
    longint frame_cycles;
    int sample;
    int mismatches;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case directory");
      $finish;
    end
    $readmemh({case_dir, "/frames.hex"}, frames_file);
    $readmemh({case_dir, "/clean.hex"}, clean_file);
    $readmemh({case_dir, "/memories.hex"}, memory_file);
    begin
      int file;
      file = $fopen({case_dir, "/count.txt"}, "r");
      void'($fscanf(file, "%d", frame_count));
      $fclose(file);
    end
    row_held = 1'b0;
    rst_n = 1'b0;
    enable = 1'b0;
    clear_start = 1'b0;
    frame_start = 1'b0;
    sweeps = 4'd1;
    components = 2'd1;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    enable = 1'b1;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    frame_begin = cycle;
    wait (clear_done);
    @(negedge clk);
    $display("clear took %0d cycles", cycle - frame_begin);

    // Abandon a frame part way, then clear again; the model starts from that clear.
    if ($value$plusargs("abandon=%d", abandon_after)) begin
      for (int position = 0; position < 64; position++) begin
        row[position] = 16'(position * 37 - 1000);
      end
      row_held = 1'b1;
      frame_start = 1'b1;
      @(negedge clk);
      frame_start = 1'b0;
      repeat (abandon_after) @(negedge clk);
      enable = 1'b0;
      repeat (2) @(negedge clk);
      if (busy || clean_valid || row_release) begin
        $display("ERROR engine still busy two cycles after enable fell");
        errors++;
      end
      repeat (40) @(negedge clk);
      enable = 1'b1;
      @(negedge clk);
      clear_start = 1'b1;
      @(negedge clk);
      clear_start = 1'b0;
      wait (clear_done);
      @(negedge clk);
      $display("abandoned a frame after %0d cycles and cleared again", abandon_after);
    end
    compare_memories(0);

    for (int frame = 0; frame < frame_count; frame++) begin
      for (int position = 0; position < 64; position++) begin
        row[position] = frames_file[frame * FRAME_WORDS + 1 + position];
      end
      row_held = 1'b1;
      sweeps = frames_file[frame * FRAME_WORDS][7:4];
      components = frames_file[frame * FRAME_WORDS][1:0];
      frame_start = 1'b1;
      frame_begin = cycle;
      for (int phase = 0; phase < 16; phase++) begin
        phase_cycles[phase] = 0;
      end
      @(negedge clk);
      frame_start = 1'b0;

      received = 0;
      mismatches = 0;
      sweep_cycles = 0;
      while (received < 64) begin
        @(posedge clk);
        if (row_release) begin
          row_held = 1'b0;
          release_cycle = cycle - frame_begin;
        end
        if (dut.u_sequencer.phase == dut.u_sequencer.PAIRS && dut.u_sequencer.jacobi) begin
          sweep_cycles++;
        end
        if (clean_valid && clean_ready) begin
          sample = clean_file[frame * 64 + received];
          if (clean_sample !== 16'(sample)) begin
            if (mismatches < 5) begin
              $display("clean mismatch frame %0d cell %0d: got %0d expected %0d", frame,
                       received, $signed(clean_sample), $signed(16'(sample)));
            end
            mismatches++;
          end
          received++;
        end
        if (cycle - frame_begin > 64'd4000000) begin
          $display("BENCH FAIL watchdog in frame %0d", frame);
          $finish;
        end
      end
      wait (!busy);
      @(posedge clk);
      frame_cycles = cycle - frame_begin;
      errors += mismatches;
      repeat (20) @(posedge clk);
      compare_memories(frame + 1);
      $display("frame %0d sweeps %0d components %0d: %0d clean mismatches, pair_cycles %0d",
               frame, frames_file[frame * FRAME_WORDS][7:4], frames_file[frame * FRAME_WORDS][1:0],
               mismatches, pair_cycles);
      $display("row_release after %0d cycles", release_cycle);
      for (int phase = 1; phase < 14; phase++) begin
        $display("phase %0d: %0d cycles", phase, phase_cycles[phase]);
      end
      $display("FIGURE pair_cycles %0d", pair_cycles);
      $display("FIGURE sweep_cycles %0d", sweep_cycles / frames_file[frame * FRAME_WORDS][7:4]);
      $display("FIGURE frame_cycles %0d", frame_cycles);
      $display("FIGURE engine_overhead_cycles %0d", frame_cycles - sweep_cycles);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
