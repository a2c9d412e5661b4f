// APB slave that passes every access to the core domain over a request/acknowledge handshake.
module top_apb (
  input  logic        pclk,
  input  logic        prst_n,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Handshake to the core side
  output logic        request,
  output logic [11:0] request_addr,    // held while request is high
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,     // from the clk domain
  input  logic [31:0] response_rdata,  // stable while acknowledge is high
  input  logic        response_error,
  input  logic        core_active      // from the clk domain
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    RESPOND
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_active_sync;
  logic   start;
  logic   settled;
  logic   settling;

  // SYNCHRONIZERS
  vsi_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  vsi_sync #(.WIDTH(1)) u_core_active_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (core_active),
    .sync_out (core_active_sync)
  );

  // After an APB reset the synchronized core state is valid two edges later, so
  // an access waits for it rather than reporting the core in reset.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      settling <= 1'b0;
      settled  <= 1'b0;
    end else begin
      settling <= 1'b1;
      settled  <= settling;
    end
  end

  // A new access waits until the previous acknowledge has fallen
  assign start = (state == IDLE) & psel & settled & ~acknowledge_sync;

  // ACCESS SEQUENCE
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state   <= IDLE;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !core_active_sync) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= RESPOND;
          end else if (start) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= response_error;
            if (!request_write && !response_error) begin
              prdata <= response_rdata;
            end
            state   <= RESPOND;
          end else if (!core_active_sync) begin
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= RESPOND;
          end
        end

        default: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          prdata  <= '0;
          state   <= IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // These have no reset, so that an APB reset cannot change them under a
  // request that the core side has already seen.
  always_ff @(posedge pclk) begin
    if (start && core_active_sync) begin
      request_addr  <= paddr;
      request_wdata <= pwdata;
      request_write <= pwrite;
    end
  end

endmodule
