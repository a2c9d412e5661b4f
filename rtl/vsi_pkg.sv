// Shared sizes of the Catskill-VSI datapath.
package vsi_pkg;

  // Multiplier lanes per partition, chosen from the first synthesis
  parameter int LANES = 4;

  // Frame geometry
  parameter int CELLS = 64;
  parameter int ROWS = 64;
  parameter int CHANNELS = 4;
  parameter int PIXELS = 1024;

  // ENGINE NUMBERS
  parameter int SAMPLE_LIMIT = 32767;       // every stored word saturates to +-SAMPLE_LIMIT
  parameter int UNIT = 16384;               // 1.0 in Q1.14
  parameter int ACCUMULATOR_BITS = 40;
  parameter int WRITE_BACK_DELAY = 6;       // cycles from a word's read to its write

  // ENGINE MEMORIES
  parameter logic [1:0] MEMORY_BANK0 = 2'd0;
  parameter logic [1:0] MEMORY_BANK1 = 2'd1;
  parameter logic [1:0] MEMORY_ROTATION = 2'd2;

  // LANE OPERAND AND ACTION CODES
  parameter logic [2:0] Y_CAPTURE = 3'd0;   // same word as x
  parameter logic [2:0] Y_PREVIOUS = 3'd1;  // word captured one cycle before
  parameter logic [2:0] Y_COSINE = 3'd2;
  parameter logic [2:0] Y_SINE = 3'd3;
  parameter logic [2:0] Y_ROW = 3'd4;       // new row samples
  parameter logic [2:0] Y_NEWEST = 3'd5;    // newest window sample of the column, to every lane
  parameter logic [2:0] Y_MINUS_SINE = 3'd6;

  parameter logic [2:0] ACTION_NONE = 3'd0;
  parameter logic [2:0] ACTION_LOAD = 3'd1;
  parameter logic [2:0] ACTION_ADD = 3'd2;
  parameter logic [2:0] ACTION_ROUND = 3'd3;  // round(accumulator + product) into the result

  typedef struct packed {
    logic [1:0]  memory;     // capture word that feeds x
    logic        delayed;    // x from the word captured two cycles before
    logic [2:0]  y_source;
    logic        mask;       // y forced to zero
    logic [2:0]  action;
    logic [1:0]  select;     // accumulator
    logic        reduce;     // last product of a dot product
    logic        merge;      // reduced sum goes into the newest row
    logic        emit;       // accumulators hold finished clean samples
    logic        load;       // next rotation's coefficients take effect
    logic [3:0]  row_word;
    logic [11:0] tag;        // memory and address of the word that the action finishes
  } lane_op_t;

  typedef struct packed {
    logic       bank0;
    logic       bank1;
    logic       rotation;
    logic       write_back;  // rotated word returns WRITE_BACK_DELAY cycles after its read
    logic [8:0] bank_address;
    logic [9:0] rotation_address;
  } read_request_t;

endpackage
