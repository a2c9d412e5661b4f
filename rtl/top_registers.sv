// Control and status registers of the block, in the core domain.
module top_registers (
  input  logic             clk,
  input  logic             rst_n,

  // Access from the bridge
  input  logic             access_valid,
  input  logic [11:0]      access_addr,
  input  logic [31:0]      access_wdata,
  input  logic             access_write,
  output logic             access_hold,
  output logic [31:0]      access_rdata,
  output logic             access_error,
  output logic             access_deferred,  // this access is acknowledged only after access_settling falls
  output logic             access_settling,  // a table write is on its way into the macro

  // Partition configuration and status
  output logic [3:0]       cfg_valid,
  output logic [3:0][3:0]  cfg_addr,
  output logic [3:0][15:0] cfg_data,
  input  logic [3:0]       sts_busy,
  input  logic [3:0]       sts_dropped,
  input  logic [3:0][9:0]  sts_pair_cycles,

  // Top settings
  output logic [3:0]       control,
  output logic [4:0]       energy_shift,
  output logic [4:0]       integ_shift,
  output logic [23:0]      frame_timeout,

  // Range-index table writes
  input  logic             table_busy,
  output logic             table_write,
  output logic [8:0]       table_write_addr,
  output logic [63:0]      table_write_data,

  // Image events and state
  input  logic             image_start,
  input  logic             image_skip,
  input  logic [3:0]       image_late,
  input  logic             result_busy,
  input  logic             backproject_busy,
  input  logic             clearing,
  output logic [15:0]      images
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_SWEEPS         = 12'h00C;
  localparam logic [11:0] ADDR_COMPONENTS     = 12'h010;
  localparam logic [11:0] ADDR_MTI_SHIFT      = 12'h014;
  localparam logic [11:0] ADDR_INPUT_SHIFT    = 12'h018;
  localparam logic [11:0] ADDR_BP_B0          = 12'h01C;
  localparam logic [11:0] ADDR_BP_A1          = 12'h020;
  localparam logic [11:0] ADDR_BP_A2          = 12'h024;
  localparam logic [11:0] ADDR_BP_SHIFT       = 12'h028;
  localparam logic [11:0] ADDR_ENERGY_SHIFT   = 12'h02C;
  localparam logic [11:0] ADDR_INTEG_SHIFT    = 12'h030;
  localparam logic [11:0] ADDR_FRAME_TIMEOUT  = 12'h034;
  localparam logic [11:0] ADDR_TABLE_ADDR     = 12'h040;
  localparam logic [11:0] ADDR_TABLE_DATA_LO  = 12'h044;
  localparam logic [11:0] ADDR_TABLE_DATA_HI  = 12'h048;
  localparam logic [11:0] ADDR_IMAGES_DROPPED = 12'h0A0;
  localparam logic [11:0] ADDR_IMAGES         = 12'h0A4;

  localparam logic [31:0] ID_VALUE = 32'h5653_4931;

  // Shadow copies of the partition configuration
  logic [3:0]       sweeps;
  logic [1:0]       components;
  logic [3:0]       mti_shift;
  logic [4:0]       input_shift;
  logic [15:0]      bp_b0;
  logic [15:0]      bp_a1;
  logic [15:0]      bp_a2;
  logic [3:0]       bp_shift;

  logic [8:0]       table_addr;
  logic [31:0]      table_data_lo;
  logic [31:0]      table_data_hi;
  logic             table_stage;

  logic [3:0]       busy;
  logic [3:0]       dropped_pulse;
  logic [3:0][9:0]  pair_cycles;
  logic [3:0][15:0] dropped;
  logic [3:0][15:0] late;
  logic [15:0]      images_dropped;

  logic             write;
  logic             partition_config;
  logic [3:0]       config_index;
  logic [15:0]      config_value;
  logic [3:0]       sweeps_value;
  logic [1:0]       components_value;
  logic [31:0]      read_value;
  logic             mapped;
  logic [1:0]       channel;

  // DECODE
  assign channel = access_addr[3:2];
  assign write = access_valid & access_write & ~access_error & ~access_hold;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (access_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value = {28'b0, control};
      ADDR_STATUS:         read_value = {25'b0, clearing, backproject_busy, result_busy, busy};
      ADDR_SWEEPS:         read_value = {28'b0, sweeps};
      ADDR_COMPONENTS:     read_value = {30'b0, components};
      ADDR_MTI_SHIFT:      read_value = {28'b0, mti_shift};
      ADDR_INPUT_SHIFT:    read_value = {27'b0, input_shift};
      ADDR_BP_B0:          read_value = {16'b0, bp_b0};
      ADDR_BP_A1:          read_value = {16'b0, bp_a1};
      ADDR_BP_A2:          read_value = {16'b0, bp_a2};
      ADDR_BP_SHIFT:       read_value = {28'b0, bp_shift};
      ADDR_ENERGY_SHIFT:   read_value = {27'b0, energy_shift};
      ADDR_INTEG_SHIFT:    read_value = {27'b0, integ_shift};
      ADDR_FRAME_TIMEOUT:  read_value = {8'b0, frame_timeout};
      ADDR_TABLE_ADDR:     read_value = {23'b0, table_addr};
      ADDR_TABLE_DATA_LO:  read_value = table_data_lo;
      ADDR_TABLE_DATA_HI:  read_value = table_data_hi;
      ADDR_IMAGES_DROPPED: read_value = {16'b0, images_dropped};
      ADDR_IMAGES:         read_value = {16'b0, images};
      default: begin
        case (access_addr[11:4])
          8'h08:   read_value = {16'b0, dropped[channel]};
          8'h09:   read_value = {16'b0, late[channel]};
          8'h0B:   read_value = {22'b0, pair_cycles[channel]};
          default: mapped = 1'b0;
        endcase
        if (access_addr[1:0] != 2'b00) begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign access_error = ~mapped;
  assign access_rdata = mapped ? read_value : '0;

  // Table writes wait while the back-projection reads the table
  assign access_hold = access_valid & access_write & table_busy & (access_addr == ADDR_TABLE_DATA_HI);

  // PARTITION CONFIGURATION
  assign partition_config = (access_addr >= ADDR_SWEEPS) & (access_addr <= ADDR_BP_SHIFT) & (access_addr[1:0] == 2'b00);
  assign config_index = 4'(access_addr[5:2] - 4'd2);
  assign sweeps_value = (access_wdata[3:0] == 4'd0) ? 4'd1 : access_wdata[3:0];
  assign components_value = (access_wdata[1:0] == 2'd0) ? 2'd1 : access_wdata[1:0];

  always_comb begin
    case (access_addr)
      ADDR_SWEEPS:      config_value = {12'b0, sweeps_value};
      ADDR_COMPONENTS:  config_value = {14'b0, components_value};
      ADDR_MTI_SHIFT:   config_value = {12'b0, access_wdata[3:0]};
      ADDR_INPUT_SHIFT: config_value = {11'b0, access_wdata[4:0]};
      ADDR_BP_SHIFT:    config_value = {12'b0, access_wdata[3:0]};
      default:          config_value = access_wdata[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (write && access_addr == ADDR_CONTROL) begin
          cfg_valid[n] <= 1'b1;
          cfg_addr[n]  <= 4'd0;
          cfg_data[n]  <= {15'b0, access_wdata[n]};
        end else if (write && partition_config) begin
          cfg_valid[n] <= 1'b1;
          cfg_addr[n]  <= config_index;
          cfg_data[n]  <= config_value;
        end else begin
          cfg_valid[n] <= 1'b0;
        end
      end
    end
  end

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control       <= 4'd0;
      sweeps        <= 4'd4;
      components    <= 2'd1;
      mti_shift     <= 4'd6;
      input_shift   <= 5'd8;
      bp_b0         <= 16'd2482;
      bp_a1         <= 16'h9666;   // -27034
      bp_a2         <= 16'd11420;
      bp_shift      <= 4'd3;
      energy_shift  <= 5'd8;
      integ_shift   <= 5'd3;
      frame_timeout <= 24'd6250000;
      table_addr    <= '0;
      table_data_lo <= '0;
      table_data_hi <= '0;
    end else if (write) begin
      case (access_addr)
        ADDR_CONTROL:       control       <= access_wdata[3:0];
        ADDR_SWEEPS:        sweeps        <= sweeps_value;
        ADDR_COMPONENTS:    components    <= components_value;
        ADDR_MTI_SHIFT:     mti_shift     <= access_wdata[3:0];
        ADDR_INPUT_SHIFT:   input_shift   <= access_wdata[4:0];
        ADDR_BP_B0:         bp_b0         <= access_wdata[15:0];
        ADDR_BP_A1:         bp_a1         <= access_wdata[15:0];
        ADDR_BP_A2:         bp_a2         <= access_wdata[15:0];
        ADDR_BP_SHIFT:      bp_shift      <= access_wdata[3:0];
        ADDR_ENERGY_SHIFT:  energy_shift  <= access_wdata[4:0];
        ADDR_INTEG_SHIFT:   integ_shift   <= access_wdata[4:0];
        ADDR_FRAME_TIMEOUT: frame_timeout <= access_wdata[23:0];
        ADDR_TABLE_ADDR:    table_addr    <= access_wdata[8:0];
        ADDR_TABLE_DATA_LO: table_data_lo <= access_wdata;
        ADDR_TABLE_DATA_HI: begin
          table_data_hi <= access_wdata;
          table_addr    <= table_addr + 9'd1;
        end
        default: ;
      endcase
    end
  end

  // TABLE WRITE
  // The range-index table keeps its contents through a core reset, so a core
  // reset may change the macro's port only at a clock edge: these flops have
  // no asynchronous reset and take rst_n as data. A TABLE_DATA_HI write is
  // staged at the edge that performs the access and drives the port in the
  // next cycle, only if rst_n is still high at that edge, so that the address
  // and data captured at the first edge are known clean. The macro takes the
  // word at the edge after that, and the bridge raises acknowledge at that
  // same edge (access_settling), never before the word is in the macro.
  always_ff @(posedge clk) begin
    table_stage <= write & (access_addr == ADDR_TABLE_DATA_HI);
    table_write <= table_stage & rst_n;
  end

  assign access_settling = table_stage;
  assign access_deferred = access_valid & access_write & (access_addr == ADDR_TABLE_DATA_HI);

  always_ff @(posedge clk) begin
    if (write && access_addr == ADDR_TABLE_DATA_HI) begin
      table_write_addr <= table_addr;
      table_write_data <= {access_wdata, table_data_lo};
    end
  end

  // PARTITION STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= '0;
      dropped_pulse <= '0;
      pair_cycles   <= '0;
    end else begin
      busy          <= sts_busy;
      dropped_pulse <= sts_dropped;
      pair_cycles   <= sts_pair_cycles;
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped        <= '0;
      late           <= '0;
      images_dropped <= '0;
      images         <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (dropped_pulse[n] && dropped[n] != 16'hFFFF) begin
          dropped[n] <= dropped[n] + 16'd1;
        end
        if (image_start && image_late[n] && late[n] != 16'hFFFF) begin
          late[n] <= late[n] + 16'd1;
        end
      end
      if (image_skip && images_dropped != 16'hFFFF) begin
        images_dropped <= images_dropped + 16'd1;
      end
      if (image_start) begin
        images <= images + 16'd1;
      end
    end
  end

endmodule
