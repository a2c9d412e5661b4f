// Keeps the eight largest pixels of an image in descending order.
module top_peaks (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            image_start,
  input  logic            pixel_valid,
  input  logic [31:0]     pixel_value,
  input  logic [9:0]      pixel_index,
  output logic [7:0][31:0] peak_value,
  output logic [7:0][9:0]  peak_index
);

  logic [7:0]  filled;
  logic [7:0]  insert_here;
  logic [7:0]  insert_below;
  logic        insert_valid;
  logic [31:0] insert_value;
  logic [9:0]  insert_index;

  // COMPARE
  // Strictly insert_here, so a later pixel of equal value ranks after the earlier one.
  // Pixels come at most every fourth cycle, so the compare sees the last insert.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      insert_value <= pixel_value;
      insert_index <= pixel_index;
      for (int i = 0; i < 8; i++) begin
        insert_below[i] <= ~filled[i] | (pixel_value > peak_value[i]);
      end
    end
  end

  // The list is sorted, so insert_below is false above the insertion point and true from it on
  always_comb begin
    insert_here[0] = insert_below[0];
    for (int i = 1; i < 8; i++) begin
      insert_here[i] = insert_below[i] & ~insert_below[i-1];
    end
  end

  // INSERT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (image_start) begin
      filled <= '0;
    end else if (insert_valid) begin
      filled[0] <= filled[0] | insert_here[0];
      for (int i = 1; i < 8; i++) begin
        if (insert_here[i]) begin
          filled[i] <= 1'b1;
        end else if (insert_below[i]) begin
          filled[i] <= filled[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid && !image_start) begin
      if (insert_here[0]) begin
        peak_value[0] <= insert_value;
        peak_index[0] <= insert_index;
      end
      for (int i = 1; i < 8; i++) begin
        if (insert_here[i]) begin
          peak_value[i] <= insert_value;
          peak_index[i] <= insert_index;
        end else if (insert_below[i]) begin
          peak_value[i] <= peak_value[i-1];
          peak_index[i] <= peak_index[i-1];
        end
      end
    end
  end

endmodule
