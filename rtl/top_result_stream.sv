// Sends each image as a result frame: header, 1,024 pixels and eight peaks.
module top_result_stream (
  input  logic             clk,
  input  logic             rst_n,

  // Image events
  input  logic             image_start,
  input  logic [15:0]      frame_number,
  input  logic [3:0]       image_late,
  input  logic [3:0]       image_enabled,
  input  logic             backproject_done,
  input  logic [7:0][31:0] peak_value,
  input  logic [7:0][9:0]  peak_index,

  // Writers of u_image
  input  logic             image_clear,
  input  logic [8:0]       clear_addr,
  input  logic             backproject_write,
  input  logic [8:0]       backproject_addr,
  input  logic [63:0]      backproject_wdata,

  // u_image port
  output logic             image_enable,
  output logic             image_write,
  output logic [8:0]       image_addr,
  output logic [63:0]      image_wdata,
  input  logic [63:0]      image_rdata,

  // Result stream
  output logic [31:0]      res_tdata,
  output logic             res_tvalid,
  output logic             res_tlast,
  output logic             res_tuser,
  input  logic             res_tready,

  output logic             pending
);

  localparam logic [10:0] LAST_BEAT = 11'd1040;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IMAGE,
    SEND
  } state_t;

  state_t          state;
  logic [31:0]     header;
  logic [10:0]     beat;

  // Image reads
  logic [9:0]      words_read;
  logic            read_issue;
  logic            read_active;
  logic [8:0]      read_addr;
  logic            read_returning;
  logic            read_push;
  logic [63:0]     image_data;
  logic [2:0]      in_flight;

  // Word buffer between the reads and the stream
  logic [3:0][63:0] buffer;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [2:0]      buffer_count;
  logic            upper_half;
  logic [63:0]     head;
  logic            pop;

  logic            pixel_beat;
  logic [3:0]      peak_offset;
  logic            available;
  logic [31:0]     beat_data;
  logic            out_free;
  logic            load;

  // IMAGE READS
  assign in_flight = {2'b00, read_active} + {2'b00, read_returning} + {2'b00, read_push};
  assign read_issue = (state == SEND) & (words_read != 10'd512) & ((buffer_count + in_flight) < 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active    <= 1'b0;
      read_returning <= 1'b0;
      read_push      <= 1'b0;
    end else begin
      read_active    <= read_issue;
      read_returning <= read_active;
      read_push      <= read_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_addr <= words_read[8:0];
    end
  end

  always_comb begin
    if (image_clear) begin
      image_enable = 1'b1;
      image_write  = 1'b1;
      image_addr   = clear_addr;
      image_wdata  = '0;
    end else if (backproject_write) begin
      image_enable = 1'b1;
      image_write  = 1'b1;
      image_addr   = backproject_addr;
      image_wdata  = backproject_wdata;
    end else begin
      image_enable = read_active;
      image_write  = 1'b0;
      image_addr   = read_addr;
      image_wdata  = backproject_wdata;
    end
  end

  // Capture flop next to the macro
  always_ff @(posedge clk) begin
    image_data <= image_rdata;
  end

  // BEAT SOURCE
  assign pixel_beat = (beat != 11'd0) & (beat <= 11'd1024);
  assign peak_offset = 4'(beat[3:0] - 4'd1);
  assign head = buffer[read_pointer];

  always_comb begin
    if (beat == 11'd0) begin
      beat_data = header;
    end else if (pixel_beat) begin
      beat_data = upper_half ? head[63:32] : head[31:0];
    end else if (peak_offset[0]) begin
      beat_data = peak_value[peak_offset[3:1]];
    end else begin
      beat_data = {22'b0, peak_index[peak_offset[3:1]]};
    end
  end

  assign available = (state == SEND) & (beat <= LAST_BEAT) & (~pixel_beat | (buffer_count != 3'd0));
  assign out_free = ~res_tvalid | res_tready;
  assign load = out_free & available;
  assign pop = load & pixel_beat & upper_half;

  // FRAME SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      pending       <= 1'b0;
      header        <= '0;
      beat          <= '0;
      words_read    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
      upper_half    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (image_start) begin
            header  <= {frame_number, 4'b0, image_late, 4'b0, image_enabled};
            pending <= 1'b1;
            state   <= WAIT_IMAGE;
          end
        end

        WAIT_IMAGE: begin
          if (backproject_done) begin
            beat          <= '0;
            words_read    <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
            buffer_count  <= '0;
            upper_half    <= 1'b0;
            state         <= SEND;
          end
        end

        default: begin
          if (read_issue) begin
            words_read <= words_read + 10'd1;
          end
          if (read_push) begin
            write_pointer <= write_pointer + 2'd1;
          end
          if (pop) begin
            read_pointer <= read_pointer + 2'd1;
          end
          if (read_push && !pop) begin
            buffer_count <= buffer_count + 3'd1;
          end else if (pop && !read_push) begin
            buffer_count <= buffer_count - 3'd1;
          end
          if (load) begin
            beat <= beat + 11'd1;
          end
          if (load && pixel_beat) begin
            upper_half <= ~upper_half;
          end
          if (res_tvalid && res_tready && res_tlast) begin
            pending <= 1'b0;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      buffer[write_pointer] <= image_data;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata  <= '0;
      res_tlast  <= 1'b0;
      res_tuser  <= 1'b0;
    end else if (load) begin
      res_tvalid <= 1'b1;
      res_tdata  <= beat_data;
      res_tlast  <= beat == LAST_BEAT;
      res_tuser  <= beat == 11'd0;
    end else if (out_free) begin
      res_tvalid <= 1'b0;
      res_tdata  <= '0;
      res_tlast  <= 1'b0;
      res_tuser  <= 1'b0;
    end
  end

endmodule
