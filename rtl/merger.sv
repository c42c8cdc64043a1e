// Packet merger

module merger (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   desc_valid,
  input  logic [151:0] desc_data,
  output logic [3:0]   desc_pop,
  output logic [3:0]   bank_rd_en,
  output logic [35:0]  bank_rd_addr,
  input  logic [127:0] bank_rd_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   bank_rd_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         fifo_push,
  output logic [63:0]  fifo_data,
  output logic         fifo_last,
  input  logic         credit_return
);

  import karri_pkg::*;

  logic unit_clk;
  logic header_clk;
  logic pair_clk;
  logic beat_clk;
  logic unit_enable;

  logic       desc_any_q;
  logic       reading_q;
  logic [1:0] lane_q;
  logic [1:0] next_lane_q;
  logic [8:0] next_addr_q;
  logic [8:0] remaining_q;
  logic       odd_word_q;
  logic [3:0] credit_q;
  logic [30:0] header_q;
  logic [3:0] pop_q;
  logic [3:0] blocked_q;

  // Token pipeline, aligned with the bank read
  logic       issue_valid_q;
  logic       issue_header_q;
  logic       issue_even_q;
  logic       issue_last_q;
  logic [1:0] issue_lane_q;
  logic       macro_valid_q;
  logic       macro_header_q;
  logic       macro_even_q;
  logic       macro_last_q;
  logic [1:0] macro_lane_q;
  logic       data_valid_q;
  logic       data_header_q;
  logic       data_even_q;
  logic       data_last_q;
  logic [1:0] data_lane_q;

  logic [31:0] pair_high_q;
  logic        push_q;
  logic [63:0] beat_q;
  logic        last_q;
  logic [3:0]  rd_en_q;

  logic [3:0] held;
  logic       found;
  logic [1:0] selected;
  logic [37:0] selected_desc;
  logic       header_busy;
  logic       credit_ok;
  logic       issue_header;
  logic       issue_read;
  logic       consume;
  logic       packet_done;
  logic [1:0] token_lane;
  logic       token_even;
  logic       token_last;
  logic [31:0] read_word;

  // Track pending descriptors on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_any_q <= 1'b0;
    end else begin
      desc_any_q <= |desc_valid;
    end
  end

  // Every token in flight holds a credit, so an idle merger has all eight back
  assign unit_enable = desc_any_q | reading_q | ~credit_q[3];

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Pick the next lane round-robin, skipping a popped lane for two cycles.
  // The lane registers its descriptor outputs, so they show the popped head
  // in the cycle after the pop and the next head only in the cycle after that.
  assign held = pop_q | blocked_q;

  always_comb begin
    found = 1'b0;
    selected = next_lane_q;
    for (int i = 3; i >= 0; i--) begin
      if (desc_valid[next_lane_q + 2'(i)] && !held[next_lane_q + 2'(i)]) begin
        found = 1'b1;
        selected = next_lane_q + 2'(i);
      end
    end
  end

  assign selected_desc = desc_data[38*selected +: 38];

  // Issue a header or one bank read per cycle
  assign header_busy = (issue_valid_q & issue_header_q) | (macro_valid_q & macro_header_q);
  assign credit_ok = (credit_q != 4'd0);
  assign issue_header = unit_enable & ~reading_q & found & credit_ok & ~header_busy;
  assign issue_read = reading_q & (odd_word_q | credit_ok);
  assign consume = issue_header | (issue_read & ~odd_word_q);
  assign token_lane = reading_q ? lane_q : selected;
  assign token_even = reading_q & ~odd_word_q;
  assign token_last = reading_q ? (remaining_q == 9'd1) : (selected_desc[DESC_LENGTH_LSB +: 9] == 9'd0);
  assign packet_done = (issue_header | issue_read) & token_last;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      lane_q <= 2'd0;
      next_lane_q <= 2'd0;
      next_addr_q <= 9'd0;
      remaining_q <= 9'd0;
      odd_word_q <= 1'b0;
      pop_q <= 4'd0;
      blocked_q <= 4'd0;
    end else begin
      if (issue_header) begin
        lane_q <= selected;
        next_addr_q <= selected_desc[DESC_START_LSB +: 9];
        remaining_q <= selected_desc[DESC_LENGTH_LSB +: 9];
        odd_word_q <= 1'b0;
        reading_q <= ~token_last;
      end else if (issue_read) begin
        next_addr_q <= next_addr_q + 9'd1;
        remaining_q <= remaining_q - 9'd1;
        odd_word_q <= ~odd_word_q;
        reading_q <= ~token_last;
      end

      if (packet_done) begin
        next_lane_q <= token_lane + 2'd1;
      end

      // Hold a popped lane off until its registered head has moved on
      pop_q <= packet_done ? (4'b0001 << token_lane) : 4'd0;
      blocked_q <= pop_q;
    end
  end

  // Reserve a stream FIFO entry at the start of each beat
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= 4'(STREAM_FIFO_DEPTH);
    end else begin
      credit_q <= credit_q - {3'd0, consume} + {3'd0, credit_return};
    end
  end

  // Capture the header fields while selecting
  clock_gate header_gate (
    .clk         (unit_clk),
    .enable      (~reading_q),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= '0;
    end else if (issue_header) begin
      header_q <= {selected,
                   selected_desc[DESC_FRAME_LSB +: 8],
                   selected_desc[DESC_ROW_LSB +: 7],
                   selected_desc[DESC_EXPONENT_LSB +: 3],
                   selected_desc[DESC_LENGTH_LSB +: 9],
                   selected_desc[DESC_TRUNCATED_BIT],
                   selected_desc[DESC_SOF_ERROR_BIT]};
    end
  end

  // Drive the bank read ports from registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 4'd0;
    end else begin
      rd_en_q <= issue_read ? (4'b0001 << lane_q) : 4'd0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_read_port
    logic address_clk;
    logic [8:0] rd_addr_q;

    clock_gate address_gate (
      .clk         (unit_clk),
      .enable      (reading_q & (lane_q == 2'(n))),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_addr_q <= 9'd0;
      end else begin
        rd_addr_q <= next_addr_q;
      end
    end

    assign bank_rd_addr[9*n +: 9] = rd_addr_q;
  end

  assign bank_rd_en = rd_en_q;

  // Move tokens along with the read latency
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_header_q <= 1'b0;
      issue_even_q <= 1'b0;
      issue_last_q <= 1'b0;
      issue_lane_q <= 2'd0;
      macro_valid_q <= 1'b0;
      macro_header_q <= 1'b0;
      macro_even_q <= 1'b0;
      macro_last_q <= 1'b0;
      macro_lane_q <= 2'd0;
      data_valid_q <= 1'b0;
      data_header_q <= 1'b0;
      data_even_q <= 1'b0;
      data_last_q <= 1'b0;
      data_lane_q <= 2'd0;
    end else begin
      issue_valid_q <= issue_header | issue_read;
      issue_header_q <= issue_header;
      issue_even_q <= token_even;
      issue_last_q <= token_last;
      issue_lane_q <= token_lane;
      macro_valid_q <= issue_valid_q;
      macro_header_q <= issue_header_q;
      macro_even_q <= issue_even_q;
      macro_last_q <= issue_last_q;
      macro_lane_q <= issue_lane_q;
      data_valid_q <= macro_valid_q;
      data_header_q <= macro_header_q;
      data_even_q <= macro_even_q;
      data_last_q <= macro_last_q;
      data_lane_q <= macro_lane_q;
    end
  end

  assign read_word = bank_rd_data[32*data_lane_q +: 32];

  // Keep the even word of a pair
  clock_gate pair_gate (
    .clk         (unit_clk),
    .enable      (data_valid_q & data_even_q),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_high_q <= 32'd0;
    end else begin
      pair_high_q <= read_word;
    end
  end

  // Assemble the beat for the stream FIFO
  clock_gate beat_gate (
    .clk         (unit_clk),
    .enable      (data_valid_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 64'd0;
      last_q <= 1'b0;
    end else begin
      if (data_header_q) begin
        beat_q <= {header_q, 33'd0};
      end else if (data_even_q) begin
        beat_q <= {read_word, 32'd0};
      end else begin
        beat_q <= {pair_high_q, read_word};
      end
      last_q <= data_last_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= data_valid_q & (data_header_q | ~data_even_q | data_last_q);
    end
  end

  assign desc_pop = pop_q;
  assign fifo_push = push_q;
  assign fifo_data = beat_q;
  assign fifo_last = last_q;

endmodule
