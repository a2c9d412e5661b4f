// Core side of the APB handshake: one register access per request.
module top_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from the pclk side
  input  logic        request,         // from the pclk domain
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_active,

  // Register access
  output logic        access_valid,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_write,
  input  logic        access_hold,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        access_deferred,  // acknowledge only once access_settling is low
  input  logic        access_settling
);

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    SETTLE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;

  vsi_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access_valid = (state == SERVE) & request_sync;

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= SERVE;
          end
        end

        // A request that falls before it is served (APB reset during a held
        // table write) is abandoned, so no stale access runs later.
        SERVE: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (!access_hold && access_deferred) begin
            state       <= SETTLE;
          end else if (!access_hold) begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end
        end

        // A table write, performed at the last edge, is acknowledged at the
        // edge where the macro takes it, so that a core reset cannot undo a
        // write that the APB side has already seen acknowledged.
        SETTLE: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (!access_settling) begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // CAPTURED REQUEST
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
      access_write <= request_write;
    end
  end

  // RESPONSE
  // No reset here: a core reset must not change the response under an
  // acknowledge that the pclk side may still be sampling.
  always_ff @(posedge clk) begin
    if (access_valid && !access_hold) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
