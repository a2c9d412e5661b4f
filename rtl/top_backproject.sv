// Back-projects the integrated energies onto the 32 x 32 image, one channel read a cycle.
module top_backproject (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        image_start,
  input  logic [3:0]  image_enabled,   // stable while busy

  // Table writes from the registers
  input  logic        table_write,
  input  logic [8:0]  table_write_addr,
  input  logic [63:0] table_write_data,

  // u_table port
  output logic        table_enable,
  output logic        table_write_enable,
  output logic [8:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic [63:0] table_rdata,

  // u_integ reads
  output logic        integ_read,
  output logic [7:0]  integ_addr,
  input  logic [31:0] integ_data,      // captured two cycles after integ_read

  // u_image writes
  output logic        image_write,
  output logic [8:0]  image_addr,
  output logic [63:0] image_wdata,

  // Pixels for the peak sorter
  output logic        pixel_valid,
  output logic [31:0] pixel_value,
  output logic [9:0]  pixel_index,

  output logic        busy,
  output logic        table_busy,
  output logic        done
);

  logic        issuing;
  logic [11:0] step;
  logic        table_read;
  logic [8:0]  table_read_addr;
  logic [63:0] table_data;

  logic        stage1_valid;
  logic [2:0]  stage1_item;   // {pixel half, channel}
  logic        stage2_valid;
  logic [2:0]  stage2_item;
  logic        stage3_valid;
  logic [2:0]  stage3_item;
  logic        stage4_valid;
  logic [1:0]  stage4_channel;
  logic        stage4_use;
  logic        stage5_valid;
  logic [1:0]  stage5_channel;
  logic        stage5_use;
  logic        stage6_valid;
  logic [1:0]  stage6_channel;
  logic        stage6_use;
  logic        stage7_valid;

  logic [7:0]  entry;
  logic        entry_use;
  logic [33:0] sum;
  logic [33:0] addend;
  logic [31:0] even_value;

  assign table_busy = busy | image_start;

  // STEP COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      issuing <= 1'b0;
      step    <= '0;
    end else begin
      if (image_start) begin
        busy    <= 1'b1;
        issuing <= 1'b1;
        step    <= '0;
      end else if (issuing) begin
        step <= step + 12'd1;
        if (step == 12'd4095) begin
          issuing <= 1'b0;
        end
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // TABLE READ
  // One table word serves two pixels, so it is read on every eighth step.
  // The table outlives a core reset, so its port changes only at a clock
  // edge: table_read has no asynchronous reset and takes rst_n as data.
  always_ff @(posedge clk) begin
    table_read <= rst_n & issuing & (step[2:0] == 3'd0);
  end

  always_ff @(posedge clk) begin
    table_read_addr <= step[11:3];
  end

  always_comb begin
    if (table_write) begin
      table_enable       = 1'b1;
      table_write_enable = 1'b1;
      table_addr         = table_write_addr;
      table_wdata        = table_write_data;
    end else begin
      table_enable       = table_read;
      table_write_enable = 1'b0;
      table_addr         = table_read_addr;
      table_wdata        = table_write_data;
    end
  end

  // The macro keeps its output until the next read, so the word stays for all eight steps
  always_ff @(posedge clk) begin
    table_data <= table_rdata;
  end

  // ITEM PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
    end else begin
      stage1_valid <= issuing;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid & (stage6_channel == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    stage1_item    <= step[2:0];
    stage2_item    <= stage1_item;
    stage3_item    <= stage2_item;
    stage4_channel <= stage3_item[1:0];
    stage4_use     <= entry_use;
    stage5_channel <= stage4_channel;
    stage5_use     <= stage4_use;
    stage6_channel <= stage5_channel;
    stage6_use     <= stage5_use;
  end

  // INTEGRATION READ
  assign entry = table_data[stage3_item*8 +: 8];
  assign entry_use = entry[7] & image_enabled[stage3_item[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_read <= 1'b0;
    end else begin
      integ_read <= stage3_valid & entry_use;
    end
  end

  always_ff @(posedge clk) begin
    integ_addr <= {stage3_item[1:0], entry[5:0]};
  end

  // PIXEL SUM
  // Four 32-bit words can reach 0x3_FFFF_FFFC, so the sum has 34 bits and
  // saturates before the image and the sorter see it.
  assign addend = stage6_use ? {2'b00, integ_data} : 34'd0;

  always_ff @(posedge clk) begin
    if (stage6_valid) begin
      sum <= ((stage6_channel == 2'd0) ? 34'd0 : sum) + addend;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_value <= '0;
      pixel_index <= '0;
    end else begin
      pixel_valid <= stage7_valid;
      if (image_start) begin
          pixel_index <= '0;
      end else if (pixel_valid) begin
        pixel_index <= pixel_index + 10'd1;
      end
      if (stage7_valid) begin
        pixel_value <= (sum[33:32] != 2'b00) ? 32'hFFFF_FFFF : sum[31:0];
      end
    end
  end

  // IMAGE WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_write <= 1'b0;
      done        <= 1'b0;
    end else begin
      image_write <= pixel_valid & pixel_index[0];
      done        <= image_write & (image_addr == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid && !pixel_index[0]) begin
      even_value <= pixel_value;
    end
    if (pixel_valid && pixel_index[0]) begin
      image_addr  <= pixel_index[9:1];
      image_wdata <= {pixel_value, even_value};
    end
  end

endmodule
