// Karri-CMP top level

module karri_cmp #(
  parameter int CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix0_valid,
  input  logic        pix0_sof,
  input  logic [2:0]  pix0_class,
  input  logic [15:0] pix0_data,
  input  logic        pix1_valid,
  input  logic        pix1_sof,
  input  logic [2:0]  pix1_class,
  input  logic [15:0] pix1_data,
  input  logic        pix2_valid,
  input  logic        pix2_sof,
  input  logic [2:0]  pix2_class,
  input  logic [15:0] pix2_data,
  input  logic        pix3_valid,
  input  logic        pix3_sof,
  input  logic [2:0]  pix3_class,
  input  logic [15:0] pix3_data,
  output logic        out_valid,
  output logic        out_last,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_n;
  logic ring_node_rst_n;
  logic core_rst_seen_n;
  logic ring_hs_rst_n;

  // Pixel buses by lane
  logic [3:0]  pix_valid;
  logic [3:0]  pix_sof;
  logic [11:0] pix_class;
  logic [63:0] pix_data;

  // Lane to shared units
  logic [3:0]   row_start;
  logic [3:0]   row_closed;
  logic [35:0]  row_words;
  logic [39:0]  fill;
  logic [19:0]  desc_count;
  logic [11:0]  exponent;
  logic [3:0]   desc_valid;
  logic [151:0] desc_data;
  logic [3:0]   desc_pop;
  logic [3:0]   in_frame;
  logic [3:0]   empty;
  logic [3:0]   overflow;
  logic [3:0]   sof_error;

  // Banks
  logic [3:0]   bank_wr_en;
  logic [35:0]  bank_wr_addr;
  logic [127:0] bank_wr_data;
  logic [3:0]   bank_rd_en;
  logic [35:0]  bank_rd_addr;
  logic [127:0] bank_rd_data;
  logic [3:0]   bank_rd_valid;

  // Stream
  logic        fifo_push;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        credit_return;

  // Configuration
  logic [3:0]   cfg_enable;
  logic [127:0] cfg_recip;
  logic [8:0]   cfg_budget;
  logic [2:0]   cfg_e_min;
  logic [2:0]   cfg_e_max;
  logic [4:0]   cfg_desc_mark;
  logic [9:0]   cfg_high_mark;
  logic [9:0]   cfg_low_mark;
  logic [3:0]   clear_overflow;
  logic [3:0]   clear_sof_error;

  // Ring handshake
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;

  // Synchronize the resets
  reset_sync core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n)
  );

  reset_sync ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (ring_node_rst_n)
  );

  reset_sync core_reset_seen (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_seen_n)
  );

  // Clear the ring side of the configuration handshake from the core reset
  // only. A ring reset must not touch a request that the core may be executing.
  reset_sync ring_handshake_reset (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (ring_hs_rst_n)
  );

  // Collect the pixel ports
  assign pix_valid = {pix3_valid, pix2_valid, pix1_valid, pix0_valid};
  assign pix_sof = {pix3_sof, pix2_sof, pix1_sof, pix0_sof};
  assign pix_class = {pix3_class, pix2_class, pix1_class, pix0_class};
  assign pix_data = {pix3_data, pix2_data, pix1_data, pix0_data};

  // Lanes and their banks
  for (genvar n = 0; n < 4; n++) begin : g_lane
    lane #(
      .LANE     (n),
      .CONTEXTS (CONTEXTS)
    ) lane_inst (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .pix_valid       (pix_valid[n]),
      .pix_sof         (pix_sof[n]),
      .pix_class       (pix_class[3*n +: 3]),
      .pix_data        (pix_data[16*n +: 16]),
      .cfg_enable      (cfg_enable[n]),
      .cfg_recip       (cfg_recip),
      .row_start       (row_start[n]),
      .row_exponent    (exponent[3*n +: 3]),
      .row_closed      (row_closed[n]),
      .row_words       (row_words[9*n +: 9]),
      .fill            (fill[10*n +: 10]),
      .desc_count      (desc_count[5*n +: 5]),
      .bank_wr_en      (bank_wr_en[n]),
      .bank_wr_addr    (bank_wr_addr[9*n +: 9]),
      .bank_wr_data    (bank_wr_data[32*n +: 32]),
      .desc_valid      (desc_valid[n]),
      .desc_data       (desc_data[38*n +: 38]),
      .desc_pop        (desc_pop[n]),
      .in_frame        (in_frame[n]),
      .empty           (empty[n]),
      .overflow        (overflow[n]),
      .sof_error       (sof_error[n]),
      .clear_overflow  (clear_overflow[n]),
      .clear_sof_error (clear_sof_error[n])
    );

    bank_ram bank_inst (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .wr_en    (bank_wr_en[n]),
      .wr_addr  (bank_wr_addr[9*n +: 9]),
      .wr_data  (bank_wr_data[32*n +: 32]),
      .rd_en    (bank_rd_en[n]),
      .rd_addr  (bank_rd_addr[9*n +: 9]),
      .rd_data  (bank_rd_data[32*n +: 32]),
      .rd_valid (bank_rd_valid[n])
    );
  end

  // Shared units
  rate_control rate_control_inst (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_budget    (cfg_budget),
    .cfg_e_min     (cfg_e_min),
    .cfg_e_max     (cfg_e_max),
    .cfg_desc_mark (cfg_desc_mark),
    .cfg_high_mark (cfg_high_mark),
    .cfg_low_mark  (cfg_low_mark),
    .row_start     (row_start),
    .row_closed    (row_closed),
    .row_words     (row_words),
    .fill          (fill),
    .desc_count    (desc_count),
    .exponent      (exponent)
  );

  merger merger_inst (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_pop      (desc_pop),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .bank_rd_valid (bank_rd_valid),
    .fifo_push     (fifo_push),
    .fifo_data     (fifo_data),
    .fifo_last     (fifo_last),
    .credit_return (credit_return)
  );

  stream_fifo stream_fifo_inst (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push          (fifo_push),
    .push_data     (fifo_data),
    .push_last     (fifo_last),
    .credit_return (credit_return),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_ready     (out_ready)
  );

  ring_node ring_node_inst (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_node_rst_n),
    .ring_hs_rst_n   (ring_hs_rst_n),
    .core_rst_seen_n (core_rst_seen_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_status      (ack_status),
    .ack_rdata       (ack_rdata)
  );

  config_regs #(
    .CONTEXTS (CONTEXTS)
  ) config_regs_inst (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_hs_rst_n   (core_rst_n),
    .scan_en         (scan_en),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_status      (ack_status),
    .ack_rdata       (ack_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_recip       (cfg_recip),
    .cfg_budget      (cfg_budget),
    .cfg_e_min       (cfg_e_min),
    .cfg_e_max       (cfg_e_max),
    .cfg_desc_mark   (cfg_desc_mark),
    .cfg_high_mark   (cfg_high_mark),
    .cfg_low_mark    (cfg_low_mark),
    .clear_overflow  (clear_overflow),
    .clear_sof_error (clear_sof_error),
    .in_frame        (in_frame),
    .empty           (empty),
    .overflow        (overflow),
    .sof_error       (sof_error),
    .exponent        (exponent)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 16'd0;

endmodule
