// Compression lane

module lane #(
  parameter int LANE = 0,
  parameter int CONTEXTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic [2:0]   pix_class,
  input  logic [15:0]  pix_data,
  input  logic         cfg_enable,
  input  logic [127:0] cfg_recip,
  output logic         row_start,
  input  logic [2:0]   row_exponent,
  output logic         row_closed,
  output logic [8:0]   row_words,
  output logic [9:0]   fill,
  output logic [4:0]   desc_count,
  output logic         bank_wr_en,
  output logic [8:0]   bank_wr_addr,
  output logic [31:0]  bank_wr_data,
  output logic         desc_valid,
  output logic [37:0]  desc_data,
  input  logic         desc_pop,
  output logic         in_frame,
  output logic         empty,
  output logic         overflow,
  output logic         sof_error,
  input  logic         clear_overflow,
  input  logic         clear_sof_error
);

  if (LANE < 0 || LANE > 3 || CONTEXTS < 8 || CONTEXTS > 24) begin : g_parameter_check
    $error("lane: LANE must be 0 to 3 and CONTEXTS 8 to 24");
  end

  logic        unit_enable;
  logic        unit_enable_next;
  logic        lane_open;
  logic        frame_done;
  logic        lane_clk;
  logic        status_clk;
  logic        status_enable;

  logic        valid_l0;
  logic        sof_l0;
  logic [7:0]  class_l0;
  logic [15:0] pixel_l0;

  logic        valid_l1;
  logic        mark_l1;
  logic [8:2]  valid_later;
  logic [8:2]  mark_later;
  logic [8:1]  valid;
  logic [8:1]  mark;
  logic        read_enable_l1;
  logic [7:0]  column_l1;
  logic        first_l1;
  logic        last_l1;
  logic        top_l1;
  logic        row_start_l0;
  logic        sof_error_hit;

  logic [15:0] value_l3;
  logic [7:0]  column_l3;
  logic        first_l3;
  logic        last_l3;
  logic        top_l3;
  logic [2:0]  exponent_l3;
  logic [15:0] north_l3;

  logic [15:0] residual_l5;
  logic [CONTEXTS-1:0] select_l5;
  logic        last_l5;
  logic [2:0]  exponent_l5;

  logic [21:0] sum_l6;
  logic [6:0]  count_l6;
  logic [15:0] residual_l6;
  logic        last_l6;
  logic [2:0]  exponent_l6;

  logic [31:0] code_l8;
  logic [5:0]  length_l8;
  logic        last_l8;
  logic [2:0]  exponent_l8;

  logic        close;
  logic [28:0] close_entry;
  logic [1:0]  words_added;
  logic        row_open;
  logic        overflow_hit;

  logic        fifo_desc_valid;
  logic [37:0] fifo_desc_data;
  logic [4:0]  fifo_count;
  logic [9:0]  fifo_fill;
  logic        fifo_row_closed;
  logic [8:0]  fifo_row_words;
  logic        empty_next;
  logic        lane_busy;

  // Open the unit gate while the lane is busy, or while it is enabled and a
  // pixel is on the port or in the input register. An enabled lane with no
  // pixel and nothing in flight stops its clock. empty_next is taken rather
  // than the empty register, so that the gate stays open in the cycle in
  // which a pixel moves from L0 into L1, before empty has fallen.
  // A cleared enable also opens the gate until the framer has forgotten the
  // last complete frame, so that a pixel after a later enable is not taken as
  // a missing sof.
  assign unit_enable_next = ~empty_next | (cfg_enable & (pix_valid | valid_l0)) | (~cfg_enable & frame_done);

  // The input register takes pixels while the lane is enabled or still inside
  // a frame
  assign lane_open = cfg_enable | ~empty_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= unit_enable_next;
    end
  end

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // L0 input register
  lane_input input_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .open         (lane_open),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_class    (pix_class),
    .pix_data     (pix_data),
    .valid        (valid_l0),
    .sof          (sof_l0),
    .class_select (class_l0),
    .pixel        (pixel_l0)
  );

  // L1 frame, row and column count
  lane_framer framer (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .valid_l0      (valid_l0),
    .sof_l0        (sof_l0),
    .valid         (valid_l1),
    .frame_mark    (mark_l1),
    .read_enable   (read_enable_l1),
    .column        (column_l1),
    .first         (first_l1),
    .last          (last_l1),
    .top           (top_l1),
    .in_frame      (in_frame),
    .frame_done    (frame_done),
    .sof_error_hit (sof_error_hit),
    .row_start     (row_start_l0)
  );

  // Stage valids and frame marks L2 to L8
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_later <= '0;
      mark_later <= '0;
    end else begin
      valid_later <= valid[7:1];
      mark_later <= mark[7:1];
    end
  end

  assign valid = {valid_later, valid_l1};
  assign mark = {mark_later, mark_l1};

  // L1 to L3 quantizer
  lane_quantizer quantizer (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_l0     (valid_l0),
    .valid_l1     (valid[1]),
    .valid_l2     (valid[2]),
    .class_select (class_l0),
    .pixel        (pixel_l0),
    .cfg_recip    (cfg_recip),
    .column       (column_l1),
    .first        (first_l1),
    .last         (last_l1),
    .top          (top_l1),
    .row_exponent (row_exponent),
    .value        (value_l3),
    .column_out   (column_l3),
    .first_out    (first_l3),
    .last_out     (last_l3),
    .top_out      (top_l3),
    .exponent_out (exponent_l3)
  );

  // Previous row, read at L2 and written at L3
  line_buffer_ram line_buffer (
    .clk     (lane_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (valid[3]),
    .wr_addr (column_l3),
    .wr_data (value_l3),
    .rd_en   (read_enable_l1),
    .rd_addr (column_l1),
    .rd_data (north_l3)
  );

  // L4 and L5 predictor, fold and context index
  lane_predictor #(
    .CONTEXTS (CONTEXTS)
  ) predictor (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_l3     (valid[3]),
    .valid_l4     (valid[4]),
    .value        (value_l3),
    .north_read   (north_l3),
    .first        (first_l3),
    .last         (last_l3),
    .top          (top_l3),
    .exponent     (exponent_l3),
    .residual     (residual_l5),
    .select       (select_l5),
    .last_out     (last_l5),
    .exponent_out (exponent_l5)
  );

  // L6 context loop
  lane_context #(
    .CONTEXTS (CONTEXTS)
  ) contexts (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid[5]),
    .frame_mark   (mark[5]),
    .select       (select_l5),
    .residual     (residual_l5),
    .last         (last_l5),
    .exponent     (exponent_l5),
    .sum_out      (sum_l6),
    .count_out    (count_l6),
    .residual_out (residual_l6),
    .last_out     (last_l6),
    .exponent_out (exponent_l6)
  );

  // L7 and L8 Rice parameter and code
  lane_rice rice (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid_l6     (valid[6]),
    .valid_l7     (valid[7]),
    .sum          (sum_l6),
    .count        (count_l6),
    .residual     (residual_l6),
    .last         (last_l6),
    .exponent     (exponent_l6),
    .code         (code_l8),
    .length       (length_l8),
    .last_out     (last_l8),
    .exponent_out (exponent_l8)
  );

  // L9 packer and L10 bank write queue
  lane_packer packer (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (valid[8]),
    .frame_mark   (mark[8]),
    .last         (last_l8),
    .exponent     (exponent_l8),
    .code         (code_l8),
    .length       (length_l8),
    .fill         (fifo_fill),
    .desc_count   (fifo_count),
    .close        (close),
    .close_entry  (close_entry),
    .words_added  (words_added),
    .row_open     (row_open),
    .overflow_hit (overflow_hit),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data)
  );

  // Descriptor FIFO and bank fill
  lane_descriptor_fifo descriptors (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage_active (valid[8] | mark[8]),
    .close        (close),
    .close_entry  (close_entry),
    .words_added  (words_added),
    .desc_pop     (desc_pop),
    .desc_valid   (fifo_desc_valid),
    .desc_data    (fifo_desc_data),
    .count        (fifo_count),
    .fill         (fifo_fill),
    .row_closed   (fifo_row_closed),
    .row_words    (fifo_row_words)
  );

  // Report the lane empty when nothing is left in it
  assign empty_next = ~in_frame
                    & ~|valid
                    & ~|mark
                    & ~row_open
                    & (fifo_count == 5'd0)
                    & (fifo_fill == 10'd0)
                    & ~overflow_hit
                    & ~sof_error_hit;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= empty_next;
    end
  end

  // Keep the sticky status bits on the free clock, so that a clear reaches
  // them while the unit gate is closed
  assign status_enable = overflow_hit | sof_error_hit | clear_overflow | clear_sof_error;

  clock_gate status_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      sof_error <= 1'b0;
    end else begin
      overflow <= overflow_hit | (overflow & ~clear_overflow);
      sof_error <= sof_error_hit | (sof_error & ~clear_sof_error);
    end
  end

  // Register the outputs to the shared units.
  // Each leaves the lane from its own flop, because these nets cross the
  // block. The descriptor outputs load zero while the lane is empty, and
  // row_start rises only for a pixel that the framer takes, so every output
  // holds zero whenever the unit gate is closed. row_start is taken from the
  // framer's decision at L0, so that rate control still sees it as the row's
  // first pixel enters L1 and the new exponent is in place for that pixel's
  // round and shift.
  assign lane_busy = ~empty_next;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= 1'b0;
      row_closed <= 1'b0;
      row_words <= '0;
      fill <= '0;
      desc_count <= '0;
      desc_valid <= 1'b0;
      desc_data <= '0;
    end else begin
      row_start <= row_start_l0;
      row_closed <= lane_busy & fifo_row_closed;
      row_words <= {9{lane_busy}} & fifo_row_words;
      fill <= {10{lane_busy}} & fifo_fill;
      desc_count <= {5{lane_busy}} & fifo_count;
      desc_valid <= lane_busy & fifo_desc_valid;
      desc_data <= {38{lane_busy}} & fifo_desc_data;
    end
  end

endmodule
