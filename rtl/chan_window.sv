// Window banks of the engine with their launch and capture flops.
module chan_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_bank0,
  input  logic        read_bank1,
  input  logic [8:0]  read_address,
  input  logic        write_bank0,
  input  logic        write_bank1,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_word,      // data-in flop in the lanes
  output logic [63:0] bank0_word,
  output logic [63:0] bank1_word
);

  // LAUNCH FLOPS
  logic       bank0_enable;
  logic       bank0_write;
  logic [8:0] bank0_address;
  logic       bank1_enable;
  logic       bank1_write;
  logic [8:0] bank1_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0_enable <= 1'b0;
      bank0_write <= 1'b0;
      bank1_enable <= 1'b0;
      bank1_write <= 1'b0;
    end else begin
      bank0_enable <= read_bank0 | write_bank0;
      bank0_write <= write_bank0;
      bank1_enable <= read_bank1 | write_bank1;
      bank1_write <= write_bank1;
    end
  end

  always_ff @(posedge clk) begin
    bank0_address <= write_bank0 ? write_address : read_address;
    bank1_address <= write_bank1 ? write_address : read_address;
  end

  // Each bank port does one access a cycle, so the slot table must keep reads off write slots.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_bank0 && write_bank0));
      assert (!(read_bank1 && write_bank1));
    end
  end

  // BANKS
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  vsi_sram_512x64 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank0_enable),
    .write   (bank0_write),
    .addr    (bank0_address),
    .wdata   (write_word),
    .rdata   (bank0_data)
  );

  vsi_sram_512x64 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank1_enable),
    .write   (bank1_write),
    .addr    (bank1_address),
    .wdata   (write_word),
    .rdata   (bank1_data)
  );

  // CAPTURE FLOPS
  always_ff @(posedge clk) begin
    bank0_word <= bank0_data;
    bank1_word <= bank1_data;
  end

endmodule
