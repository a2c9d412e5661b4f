// Jacobi engine of a channel partition: window, rotation matrix, lanes and their schedule.
module chan_engine
  import vsi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear_start,
  output logic        clear_done,
  input  logic        frame_start,
  input  logic [3:0]  sweeps,
  input  logic [1:0]  components,
  output logic [3:0]  row_word,
  input  logic [63:0] row_samples,
  output logic        row_release,
  output logic        clean_valid,
  output logic [15:0] clean_sample,
  input  logic        clean_ready,
  output logic        busy,
  output logic [9:0]  pair_cycles
);

  // DATAPATH CLOCK
  logic datapath_enable;
  logic datapath_clk;

  vsi_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // SEQUENCER
  logic          flush;
  read_request_t request;
  lane_op_t      op_request;
  logic          preset;
  logic [63:0]   preset_word;
  logic          clear_bank_write;
  logic [8:0]    clear_bank_address;
  logic          clear_rotation_write;
  logic [9:0]    clear_rotation_address;
  logic          jacobi;
  logic          norms_start;
  logic [5:0]    newest_row;
  logic          coefficient_ready;
  logic          emit_valid;
  logic [63:0]   emit_samples;
  logic          leading_ready;
  logic [5:0]    leading0;
  logic [5:0]    leading1;
  logic [5:0]    leading2;
  logic          output_empty;
  logic          output_done;

  chan_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .enable                 (enable),
    .clear_start            (clear_start),
    .clear_done             (clear_done),
    .frame_start            (frame_start),
    .sweeps                 (sweeps),
    .components             (components),
    .busy                   (busy),
    .row_release            (row_release),
    .pair_cycles            (pair_cycles),
    .datapath_enable        (datapath_enable),
    .flush                  (flush),
    .request                (request),
    .op                     (op_request),
    .preset                 (preset),
    .preset_word            (preset_word),
    .clear_bank_write       (clear_bank_write),
    .clear_bank_address     (clear_bank_address),
    .clear_rotation_write   (clear_rotation_write),
    .clear_rotation_address (clear_rotation_address),
    .jacobi                 (jacobi),
    .norms_start            (norms_start),
    .newest_row             (newest_row),
    .coefficient_ready      (coefficient_ready),
    .emit_valid             (emit_valid),
    .leading_ready          (leading_ready),
    .leading0               (leading0),
    .leading1               (leading1),
    .leading2               (leading2),
    .output_empty           (output_empty),
    .output_done            (output_done)
  );

  // OPERATION DELAY
  // An operation issues three cycles after its read request, when the word sits in the capture flop.
  lane_op_t op_launch;
  lane_op_t op_access;
  lane_op_t op_issue;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_launch <= '0;
      op_access <= '0;
      op_issue <= '0;
    end else if (flush) begin
      op_launch <= '0;
      op_access <= '0;
      op_issue <= '0;
    end else begin
      op_launch <= op_request;
      op_access <= op_launch;
      op_issue <= op_access;
    end
  end

  assign row_word = op_access.row_word;

  // WRITE-BACK DELAY
  read_request_t returning [WRITE_BACK_DELAY];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WRITE_BACK_DELAY; stage++) begin
        returning[stage] <= '0;
      end
    end else if (flush) begin
      for (int stage = 0; stage < WRITE_BACK_DELAY; stage++) begin
        returning[stage] <= '0;
      end
    end else begin
      returning[0] <= request;
      for (int stage = 1; stage < WRITE_BACK_DELAY; stage++) begin
        returning[stage] <= returning[stage - 1];
      end
    end
  end

  // ROTATION COEFFICIENTS
  logic signed [15:0] next_cosine;
  logic signed [15:0] next_sine;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] minus_sine;
  logic               coefficient_overrun;
  logic               total_valid;
  logic [11:0]        total_tag;
  logic signed [ACCUMULATOR_BITS-1:0] total_alpha;
  logic signed [ACCUMULATOR_BITS-1:0] total_beta;
  logic signed [ACCUMULATOR_BITS-1:0] total_gamma;

  chan_coefficient u_coefficient (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .jacobi      (jacobi),
    .total_valid (total_valid),
    .total_tag   (total_tag),
    .total_alpha (total_alpha),
    .total_beta  (total_beta),
    .total_gamma (total_gamma),
    .take        (op_access.load),
    .ready       (coefficient_ready),
    .overrun     (coefficient_overrun),
    .cosine      (next_cosine),
    .sine        (next_sine)
  );

  // The previous rotation's last products are still issuing, so the new
  // coefficients switch in one cycle before the first product that uses them.
  // The sine is kept negated too, so that the lanes only ever add.
  always_ff @(posedge datapath_clk) begin
    if (op_access.load) begin
      cosine <= next_cosine;
      sine <= next_sine;
      minus_sine <= -next_sine;
    end
  end

  // LANES
  logic [63:0] bank0_word;
  logic [63:0] bank1_word;
  logic [63:0] rotation_word;
  logic [63:0] row_capture;
  logic [63:0] result;
  logic [47:0] result_tag;
  logic [11:0] result_age;
  logic        merge_write;
  logic [11:0] merge_tag;

  always_ff @(posedge datapath_clk) begin
    row_capture <= row_samples;
  end

  chan_lanes u_lanes (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .op_next       (op_access),
    .op            (op_issue),
    .bank0_word    (bank0_word),
    .bank1_word    (bank1_word),
    .rotation_word (rotation_word),
    .row_samples   (row_capture),
    .cosine        (cosine),
    .sine          (sine),
    .minus_sine    (minus_sine),
    .newest_row    (newest_row),
    .preset        (preset),
    .preset_word   (preset_word),
    .result        (result),
    .result_tag    (result_tag),
    .result_age    (result_age),
    .merge_write   (merge_write),
    .merge_tag     (merge_tag),
    .total_alpha   (total_alpha),
    .total_beta    (total_beta),
    .total_gamma   (total_gamma),
    .total_valid   (total_valid),
    .total_tag     (total_tag),
    .emit_valid    (emit_valid),
    .emit_samples  (emit_samples)
  );

  // MEMORY WRITES
  read_request_t back;
  logic          back_bank0;
  logic          back_bank1;
  logic          back_rotation;
  logic          merge_bank0;
  logic          merge_bank1;
  logic          write_bank0;
  logic          write_bank1;
  logic [8:0]    write_bank_address;
  logic          write_rotation;
  logic [9:0]    write_rotation_address;

  assign back = returning[WRITE_BACK_DELAY - 1];
  assign back_bank0 = back.write_back && back.bank0;
  assign back_bank1 = back.write_back && back.bank1;
  assign back_rotation = back.write_back && back.rotation;
  assign merge_bank0 = merge_write && merge_tag[11:10] == MEMORY_BANK0;
  assign merge_bank1 = merge_write && merge_tag[11:10] == MEMORY_BANK1;

  assign write_bank0 = back_bank0 || merge_bank0 || clear_bank_write;
  assign write_bank1 = back_bank1 || merge_bank1 || clear_bank_write;
  assign write_rotation = back_rotation || clear_rotation_write;

  always_comb begin
    if (back_bank0 || back_bank1) begin
      write_bank_address = back.bank_address;
    end else if (merge_write) begin
      write_bank_address = merge_tag[8:0];
    end else begin
      write_bank_address = clear_bank_address;
    end
    write_rotation_address = back_rotation ? back.rotation_address : clear_rotation_address;
  end

  // Every write slot must find its own word in the data-in flop: each row loaded for that word at
  // most 3 cycles before (rows 0 to 2 of a rotation's new p) and the last row at most one cycle
  // before. Row 0 of a new q arrives from the lanes' held row.
  logic [11:0] back_tag;
  logic        writing;
  logic [11:0] writing_tag;
  logic        rows_tagged;
  logic        rows_recent;
  logic        row_fresh;

  assign back_tag = back.rotation ? {MEMORY_ROTATION, back.rotation_address}
                                  : {back.bank1 ? MEMORY_BANK1 : MEMORY_BANK0, 1'b0, back.bank_address};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else begin
      writing <= back.write_back || merge_write;
    end
  end

  always_ff @(posedge datapath_clk) begin
    writing_tag <= back.write_back ? back_tag : merge_tag;
  end

  always_comb begin
    rows_tagged = 1'b1;
    rows_recent = 1'b1;
    row_fresh = 1'b0;
    for (int row = 0; row < ROWS_PER_WORD; row++) begin
      rows_tagged &= result_tag[12 * row +: 12] == writing_tag;
      rows_recent &= result_age[3 * row +: 3] <= 3'd3;
      row_fresh |= result_age[3 * row +: 3] <= 3'd1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst_n) begin
      if (writing) begin
        assert (rows_tagged && rows_recent && row_fresh);
      end
      assert (!coefficient_overrun);
    end
  end

  chan_window u_window (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_bank0    (request.bank0),
    .read_bank1    (request.bank1),
    .read_address  (request.bank_address),
    .write_bank0   (write_bank0),
    .write_bank1   (write_bank1),
    .write_address (write_bank_address),
    .write_word    (result),
    .bank0_word    (bank0_word),
    .bank1_word    (bank1_word)
  );

  chan_rotation_memory u_rotation_memory (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (request.rotation),
    .write         (write_rotation),
    .read_address  (request.rotation_address),
    .write_address (write_rotation_address),
    .write_word    (result),
    .rotation_word (rotation_word)
  );

  // OUTPUT
  chan_project u_project (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .norms_start   (norms_start),
    .total_valid   (total_valid),
    .total_tag     (total_tag),
    .total_alpha   (total_alpha),
    .leading_ready (leading_ready),
    .leading0      (leading0),
    .leading1      (leading1),
    .leading2      (leading2),
    .emit_valid    (emit_valid),
    .emit_samples  (emit_samples),
    .output_empty  (output_empty),
    .output_done   (output_done),
    .clean_valid   (clean_valid),
    .clean_sample  (clean_sample),
    .clean_ready   (clean_ready)
  );

endmodule
