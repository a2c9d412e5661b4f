// Launch and capture registers of the state memory, shared by ingest and band-pass.
module chan_state_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ingest_request,
  input  logic        ingest_write,
  input  logic [5:0]  ingest_addr,
  input  logic [63:0] ingest_wdata,

  input  logic        bandpass_request,
  input  logic        bandpass_write,
  input  logic [5:0]  bandpass_addr,
  input  logic [63:0] bandpass_wdata,

  output logic [63:0] rdata,

  output logic        sram_enable,
  output logic        sram_write,
  output logic [5:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  // The two users own the memory at different times, so a request never waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= ingest_request || bandpass_request;
      sram_write  <= bandpass_request ? bandpass_write : ingest_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bandpass_request) begin
      sram_addr  <= bandpass_addr;
      sram_wdata <= bandpass_wdata;
    end else if (ingest_request) begin
      sram_addr  <= ingest_addr;
      sram_wdata <= ingest_wdata;
    end
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    rdata <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    assert (!(ingest_request && bandpass_request));
  end

endmodule
