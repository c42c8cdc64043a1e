// Lane frame control

module lane_framer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       cfg_enable,
  input  logic       valid_l0,
  input  logic       sof_l0,
  output logic       valid,
  output logic       frame_mark,
  output logic       read_enable,
  output logic [7:0] column,
  output logic       first,
  output logic       last,
  output logic       top,
  output logic       in_frame,
  output logic       frame_done,
  output logic       sof_error_hit,
  output logic       row_start
);

  localparam logic [7:0] LAST_COLUMN = 8'd255;
  localparam logic [6:0] LAST_ROW = 7'd127;

  logic [7:0] next_column;
  logic [6:0] next_row;
  logic       start;
  logic       early;
  logic       take;
  logic       missing;
  logic       accept;
  logic [7:0] pixel_column;
  logic [6:0] pixel_row;
  logic       frame_end;
  logic       count_clk;
  logic       data_clk;

  // Classify the pixel in the input register
  assign start = valid_l0 & sof_l0 & cfg_enable;
  assign early = valid_l0 & sof_l0 & in_frame;
  assign take = valid_l0 & ~sof_l0 & in_frame;
  assign missing = valid_l0 & ~sof_l0 & ~in_frame & frame_done & cfg_enable;
  assign accept = start | take;

  // Place the pixel in the frame
  assign pixel_column = start ? 8'd0 : next_column;
  assign pixel_row = start ? 7'd0 : next_row;
  assign frame_end = take & (pixel_column == LAST_COLUMN) & (pixel_row == LAST_ROW);
  assign row_start = accept & (pixel_column == 8'd0);

  // Track the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      frame_done <= 1'b0;
      valid <= 1'b0;
      frame_mark <= 1'b0;
      read_enable <= 1'b0;
      sof_error_hit <= 1'b0;
    end else begin
      if (start) begin
        in_frame <= 1'b1;
      end else if (early || frame_end) begin
        in_frame <= 1'b0;
      end
      if (!cfg_enable) begin
        frame_done <= 1'b0;
      end else if (frame_end) begin
        frame_done <= 1'b1;
      end else if (valid_l0 && (sof_l0 || !in_frame)) begin
        frame_done <= 1'b0;
      end
      valid <= accept;
      frame_mark <= start | early;
      read_enable <= accept & (pixel_row != 7'd0);
      sof_error_hit <= early | missing;
    end
  end

  // Count columns and rows of accepted pixels
  clock_gate count_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= '0;
      next_row <= '0;
    end else begin
      next_column <= pixel_column + 8'd1;
      if (pixel_column == LAST_COLUMN) begin
        next_row <= pixel_row + 7'd1;
      end else begin
        next_row <= pixel_row;
      end
    end
  end

  // Register the pixel position
  clock_gate data_gate (
    .clk         (clk),
    .enable      (valid_l0),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      first <= 1'b0;
      last <= 1'b0;
      top <= 1'b0;
    end else begin
      column <= pixel_column;
      first <= pixel_column == 8'd0;
      last <= pixel_column == LAST_COLUMN;
      top <= pixel_row == 7'd0;
    end
  end

endmodule
