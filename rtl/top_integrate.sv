// Integrates the partitions' energies and decides when an image is due.
module top_integrate (
  input  logic             clk,
  input  logic             rst_n,

  // Energy streams from the links
  input  logic [3:0]       eng_valid,
  input  logic [3:0][31:0] eng_data,
  input  logic [3:0]       eng_last,
  output logic [3:0]       eng_ready,

  // Settings
  input  logic [3:0]       control,
  input  logic [4:0]       energy_shift,
  input  logic [4:0]       integ_shift,
  input  logic [23:0]      frame_timeout,

  // Clearing after reset
  input  logic             clearing,
  input  logic             integ_clear,
  input  logic [7:0]       clear_addr,

  // Back-projection
  input  logic             result_busy,
  input  logic             backproject_done,
  input  logic             backproject_read,
  input  logic [7:0]       backproject_addr,

  // u_integ port
  output logic             integ_enable,
  output logic             integ_write,
  output logic [7:0]       integ_addr,
  output logic [31:0]      integ_wdata,
  input  logic [31:0]      integ_rdata,
  output logic [31:0]      integ_data,

  // Image events
  output logic             image_start,
  output logic             image_skip,
  output logic [3:0]       image_late,
  output logic [3:0]       image_enabled
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    SHIFT,
    SUBTRACT,
    ADD,
    CLEAR_CHANNEL,
    WAIT_IMAGE
  } state_t;

  state_t          state;
  logic [3:0]      control_last;
  logic [3:0]      enable_rise;
  logic [3:0]      marks;
  logic [3:0][5:0] count;
  logic [3:0]      clear_pending;
  logic [3:0]      clear_wanted;
  logic [1:0]      clear_channel;
  logic [5:0]      clear_count;
  logic [23:0]     timer;
  logic [1:0]      last_served;

  // Own accesses to u_integ
  logic            own_enable;
  logic            own_write;
  logic [7:0]      own_addr;
  logic [31:0]     own_wdata;

  // Read-modify-write datapath
  logic [31:0]     energy_term;
  logic [31:0]     kept;
  logic [31:0]     leak;
  logic [31:0]     difference;
  logic [32:0]     total;

  logic [3:0]      partial;
  logic [3:0]      eligible;
  logic [3:0]      second;
  logic            all_delivered;
  logic            timed_out;
  logic            due;
  logic            take_image;
  logic            accept;
  logic [1:0]      chosen;
  logic            chosen_found;
  logic [1:0]      candidate;
  logic [1:0]      first_pending;

  // DUE CONDITIONS
  assign enable_rise = control & ~control_last;
  assign clear_wanted = clear_pending | enable_rise;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      partial[n] = control[n] & (count[n] != 6'd0);
      second[n] = eng_valid[n] & control[n] & marks[n];
    end
  end

  assign all_delivered = (marks != 4'd0) & (marks == control);
  assign timed_out = (marks != 4'd0) & (timer >= frame_timeout);
  assign due = all_delivered | (second != 4'd0) | timed_out;

  // A due image waits for partly integrated deliveries, and no new one starts meanwhile
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      eligible[n] = eng_valid[n] & control[n] & ~clear_wanted[n] & ~marks[n] & (~due | partial[n]);
    end
  end

  // ROUND-ROBIN CHOICE
  always_comb begin
    chosen = 2'd0;
    chosen_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = 2'(last_served + 2'(step));
      if (!chosen_found && eligible[candidate]) begin
        chosen = candidate;
        chosen_found = 1'b1;
      end
    end
  end

  always_comb begin
    first_pending = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (clear_wanted[n]) begin
        first_pending = 2'(n);
      end
    end
  end

  assign take_image = (state == IDLE) & ~clearing & (clear_wanted == 4'd0) & due & (partial == 4'd0);
  assign accept = (state == IDLE) & ~clearing & (clear_wanted == 4'd0) & ~take_image & chosen_found;

  // Disabled channels have their beats taken and dropped
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      eng_ready[n] = ~control[n] | (accept & (chosen == 2'(n)));
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      control_last  <= '0;
      marks         <= '0;
      count         <= '0;
      clear_pending <= '0;
      clear_channel <= '0;
      clear_count   <= '0;
      last_served   <= 2'd3;
      own_enable    <= 1'b0;
      own_write     <= 1'b0;
      image_start   <= 1'b0;
      image_skip    <= 1'b0;
      image_late    <= '0;
      image_enabled <= '0;
    end else begin
      control_last <= control;
      own_enable   <= 1'b0;
      own_write    <= 1'b0;
      image_start  <= 1'b0;
      image_skip   <= 1'b0;

      case (state)
        IDLE: begin
          if (!clearing && clear_wanted != 4'd0) begin
            clear_channel <= first_pending;
            clear_count   <= '0;
            state         <= CLEAR_CHANNEL;
          end else if (take_image) begin
            if (result_busy) begin
              image_skip <= 1'b1;
            end else begin
              image_start   <= 1'b1;
              image_late    <= control & ~marks;
              image_enabled <= control;
              state         <= WAIT_IMAGE;
            end
          end else if (accept) begin
            last_served <= chosen;
            own_enable  <= 1'b1;
            state       <= READ;
          end
        end

        READ: begin
          state <= CAPTURE;
        end

        CAPTURE: begin
          state <= SHIFT;
        end

        SHIFT: begin
          state <= SUBTRACT;
        end

        SUBTRACT: begin
          state <= ADD;
        end

        ADD: begin
          own_enable <= 1'b1;
          own_write  <= 1'b1;
          state      <= IDLE;
        end

        CLEAR_CHANNEL: begin
          own_enable  <= 1'b1;
          own_write   <= 1'b1;
          clear_count <= clear_count + 6'd1;
          if (clear_count == 6'd63) begin
            state <= IDLE;
          end
        end

        default: begin
          if (backproject_done) begin
            state <= IDLE;
          end
        end
      endcase

      // Delivery marks and beat counts
      for (int n = 0; n < 4; n++) begin
        if (!control[n]) begin
          marks[n] <= 1'b0;
          count[n] <= '0;
        end else if (take_image) begin
          marks[n] <= 1'b0;
        end else if (accept && chosen == 2'(n)) begin
          count[n] <= eng_last[n] ? 6'd0 : count[n] + 6'd1;
          if (eng_last[n]) begin
            marks[n] <= 1'b1;
          end
        end
      end

      // Channel clears after an enable
      for (int n = 0; n < 4; n++) begin
        if (enable_rise[n]) begin
          clear_pending[n] <= 1'b1;
        end else if (state == CLEAR_CHANNEL && clear_count == 6'd63 && clear_channel == 2'(n)) begin
          clear_pending[n] <= 1'b0;
        end
      end
    end
  end

  // FRAME TIMEOUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (marks == 4'd0) begin
      timer <= '0;
    end else if (timer != 24'hFF_FFFF) begin
      timer <= timer + 24'd1;
    end
  end

  // READ-MODIFY-WRITE DATAPATH
  assign total = {1'b0, difference} + {1'b0, energy_term};

  always_ff @(posedge clk) begin
    if (accept) begin
      energy_term <= eng_data[chosen] >> energy_shift;
      own_addr    <= {chosen, count[chosen]};
    end
    if (state == CLEAR_CHANNEL) begin
      own_addr  <= {clear_channel, clear_count};
      own_wdata <= '0;
    end
    if (state == SHIFT) begin
      kept <= integ_data;
      leak <= integ_data >> integ_shift;
    end
    if (state == SUBTRACT) begin
      difference <= kept - leak;
    end
    if (state == ADD) begin
      own_wdata <= total[32] ? 32'hFFFF_FFFF : total[31:0];
    end
  end

  // Capture flop next to the macro
  always_ff @(posedge clk) begin
    integ_data <= integ_rdata;
  end

  // PORT SELECT
  always_comb begin
    if (integ_clear) begin
      integ_enable = 1'b1;
      integ_write  = 1'b1;
      integ_addr   = clear_addr;
      integ_wdata  = '0;
    end else if (backproject_read) begin
      integ_enable = 1'b1;
      integ_write  = 1'b0;
      integ_addr   = backproject_addr;
      integ_wdata  = '0;
    end else begin
      integ_enable = own_enable;
      integ_write  = own_write;
      integ_addr   = own_addr;
      integ_wdata  = own_wdata;
    end
  end

endmodule
