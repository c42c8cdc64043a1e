// Lane descriptor FIFO and bank fill

module lane_descriptor_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stage_active,
  input  logic        close,
  input  logic [28:0] close_entry,
  input  logic [1:0]  words_added,
  input  logic        desc_pop,
  output logic        desc_valid,
  output logic [37:0] desc_data,
  output logic [4:0]  count,
  output logic [9:0]  fill,
  output logic        row_closed,
  output logic [8:0]  row_words
);

  localparam int DEPTH = 16;

  logic                    push_valid;
  logic [28:0]             push_entry;
  logic                    push_clk;
  logic [DEPTH-1:0][28:0]  entries;
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [8:0]              free_pointer;
  logic [28:0]             head;
  logic [8:0]              head_length;
  logic                    pop;
  logic                    books_enable;
  logic                    books_clk;
  logic [4:0]              count_popped;
  logic [9:0]              fill_less_head;

  // Hold a closed row for one cycle before it is written.
  // The row's last words are still in the write queue when it closes, so the
  // merger sees the descriptor only after they have reached the bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= close;
    end
  end

  clock_gate push_gate (
    .clk         (clk),
    .enable      (stage_active),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_entry <= '0;
    end else begin
      push_entry <= close_entry;
    end
  end

  assign row_closed = push_valid;
  assign row_words = push_entry[28:20];

  // Store the entries, each behind its own gate
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [28:0] entry;

    assign write = push_valid & (write_pointer == 4'(j));

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign entries[j] = entry;
  end

  // Present the head; rows lie back to back in the bank, so the head starts
  // at the free pointer
  assign head = entries[read_pointer];
  assign head_length = head[28:20];
  assign desc_valid = (count != 5'd0) & ~(push_valid & (count == 5'd1));
  assign desc_data = {free_pointer, head};
  assign pop = desc_pop & desc_valid;

  // Track count, fill and pointers
  assign books_enable = stage_active | push_valid | desc_pop;

  // Form the fill with and without the head's release in parallel.
  // The pop from the merger and the word count from the packer arrive late,
  // so they only select among finished sums.
  assign count_popped = count - {4'd0, pop};
  assign fill_less_head = fill - {1'b0, head_length};

  clock_gate books_gate (
    .clk         (clk),
    .enable      (books_enable),
    .test_enable (scan_en),
    .gated_clk   (books_clk)
  );

  always_ff @(posedge books_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      fill <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      free_pointer <= '0;
    end else begin
      count <= close ? count_popped + 5'd1 : count_popped;
      case ({pop, words_added})
        3'b001:  fill <= fill + 10'd1;
        3'b010:  fill <= fill + 10'd2;
        3'b100:  fill <= fill_less_head;
        3'b101:  fill <= fill_less_head + 10'd1;
        3'b110:  fill <= fill_less_head + 10'd2;
        3'b111:  fill <= fill_less_head;
        default: fill <= fill;
      endcase
      write_pointer <= write_pointer + {3'd0, push_valid};
      read_pointer <= read_pointer + {3'd0, pop};
      if (pop) begin
        free_pointer <= free_pointer + head_length;
      end
    end
  end

endmodule
