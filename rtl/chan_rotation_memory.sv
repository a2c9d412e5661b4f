// Rotation matrix memory of the engine with its launch and capture flops.
module chan_rotation_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [9:0]  read_address,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_word,      // data-in flop in the lanes
  output logic [63:0] rotation_word
);

  // LAUNCH FLOPS
  logic       macro_enable;
  logic       macro_write;
  logic [9:0] macro_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= read | write;
      macro_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= write ? write_address : read_address;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && write));
    end
  end

  // MACRO
  logic [63:0] rotation_data;

  vsi_sram_1024x64 u_rotation (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (macro_enable),
    .write   (macro_write),
    .addr    (macro_address),
    .wdata   (write_word),
    .rdata   (rotation_data)
  );

  // CAPTURE FLOP
  always_ff @(posedge clk) begin
    rotation_word <= rotation_data;
  end

endmodule
