// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_hs_rst_n,
  input  logic        core_rst_seen_n,
  input  logic        scan_en,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_rdata
);

  import karri_pkg::*;

  logic unit_clk;
  logic address_clk;
  logic data_clk;

  logic        in_frame_q;
  logic [6:0]  slot_q;
  logic        armed_q;
  logic [6:0]  zeros_q;
  logic [7:0]  check_q;
  logic        intact_q;
  logic        borrow_q;
  logic        hop_zero_q;
  logic        execute_q;
  logic        write_q;
  logic        req_write_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic        failed_q;
  logic [1:0]  status_q;
  logic        answered_q;
  logic        ring_out_q;
  logic        req_toggle_q;
  logic        ack_sync;

  logic        start;
  logic        in_checked;
  logic        at_stop;
  logic        intact;
  logic [7:0]  check_next;
  logic        owned;
  logic [1:0]  write_final;
  logic        in_hop;
  logic        at_done;
  logic        at_write;
  logic        in_address;
  logic        in_data;
  logic        at_read_status;
  logic        at_status;
  logic        take;
  logic        failed;
  logic        acked;
  logic [1:0]  status_now;
  logic        close_read;
  logic [1:0]  read_final;
  logic        decide;
  logic        issue;
  logic [4:0]  data_index;
  logic        out_bit;

  // Synchronize the acknowledge toggle
  bit_sync ack_sync_inst (
    .clk   (ring_clk),
    .rst_n (ring_hs_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Run the node while a frame passes, and after a reset until it is armed
  clock_gate unit_gate (
    .clk         (ring_clk),
    .enable      (in_frame_q | ring_in | ring_out_q | ~armed_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Decode the slot of the bit on ring_in
  // A node that has just left reset takes no frame until it has seen a run of
  // zeros longer than any inside a frame
  assign start = armed_q & ~in_frame_q & ring_in;
  assign in_hop = in_frame_q & (slot_q >= 7'(SLOT_HOP_FIRST)) & (slot_q <= 7'(SLOT_HOP_LAST));
  assign at_done = in_frame_q & (slot_q == 7'(SLOT_DONE));
  assign at_write = in_frame_q & (slot_q == 7'(SLOT_WRITE));
  assign in_address = in_frame_q & (slot_q >= 7'(SLOT_ADDR_FIRST)) & (slot_q <= 7'(SLOT_ADDR_LAST));
  assign in_data = in_frame_q & (slot_q >= 7'(SLOT_DATA_FIRST)) & (slot_q <= 7'(SLOT_DATA_LAST));
  assign at_read_status = in_frame_q & ((slot_q == 7'(SLOT_READ_STATUS)) | (slot_q == 7'(SLOT_READ_STATUS + 1)));
  assign at_status = in_frame_q & ((slot_q == 7'(SLOT_STATUS)) | (slot_q == 7'(SLOT_STATUS + 1)));
  assign data_index = 5'(SLOT_DATA_LAST) - slot_q[4:0];

  // Check the frame: the CRC runs over the direction, the address, the data
  // and the check slots, and ends at zero for an intact frame
  assign in_checked = in_frame_q & ((slot_q == 7'(SLOT_WRITE)) | in_address | in_data
                    | ((slot_q >= 7'(SLOT_CHECK_FIRST)) & (slot_q <= 7'(SLOT_CHECK_LAST))));
  assign check_next = {check_q[6:0], 1'b0} ^ ((check_q[7] ^ ring_in) ? CHECK_POLY : 8'd0);
  assign at_stop = in_frame_q & (slot_q == 7'(SLOT_STOP));
  assign intact = (check_q == 8'd0) & ring_in;

  // Answer with status 3 once the core was seen in reset during the access
  assign failed = failed_q | ~core_rst_seen_n;
  assign acked = (ack_sync == req_toggle_q);
  assign status_now = (failed | ~acked) ? STATUS_CORE_RESET : ack_status;
  assign decide = execute_q & (write_q ? (slot_q == 7'(SLOT_STATUS)) : (slot_q == 7'(SLOT_READ_STATUS)));

  // The access owns the held request fields only while no older request is
  // unanswered
  assign owned = execute_q & ~failed_q;

  // A write that was not intact was never issued, and reports that no node
  // executed it
  assign write_final = intact_q ? status_now : STATUS_NONE;

  // Report a core reset during a read's data slots in the last status slots.
  // The reset clears the core's held read data, so the data shifted out is then
  // not the register's value.
  assign close_read = execute_q & ~write_q & (slot_q == 7'(SLOT_STATUS));
  assign read_final = ~intact_q ? STATUS_NONE : failed ? STATUS_CORE_RESET : status_q;

  // Issue after the address of a read, or at the stop slot of an intact write
  assign issue = execute_q & ~failed
               & ((~write_q & (slot_q == 7'(SLOT_ADDR_LAST))) | (write_q & at_stop & intact));

  // Build the outgoing bit
  assign take = at_done & hop_zero_q & ~ring_in;

  always_comb begin
    out_bit = ring_in;
    if (in_hop) begin
      out_bit = ring_in ^ borrow_q;
    end else if (at_done) begin
      out_bit = ring_in | take;
    end else if (execute_q && !write_q && at_read_status) begin
      out_bit = (slot_q == 7'(SLOT_READ_STATUS)) ? status_now[1] : status_q[0];
    end else if (execute_q && !write_q && in_data && answered_q) begin
      out_bit = ack_rdata[data_index];
    end else if (execute_q && at_status) begin
      if (slot_q == 7'(SLOT_STATUS)) begin
        out_bit = decide ? write_final[1] : read_final[1];
      end else begin
        out_bit = status_q[0];
      end
    end
    if (!armed_q) begin
      out_bit = 1'b0;
    end
  end

  always_ff @(posedge unit_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_q <= 1'b0;
      armed_q <= 1'b0;
      zeros_q <= 7'd0;
      check_q <= CHECK_SEED;
      intact_q <= 1'b0;
      in_frame_q <= 1'b0;
      slot_q <= 7'd0;
      borrow_q <= 1'b0;
      hop_zero_q <= 1'b0;
      execute_q <= 1'b0;
      write_q <= 1'b0;
      failed_q <= 1'b0;
      status_q <= STATUS_NONE;
      answered_q <= 1'b0;
    end else begin
      ring_out_q <= out_bit;

      // Arm after a run of zeros
      if (!armed_q) begin
        zeros_q <= ring_in ? 7'd0 : zeros_q + 7'd1;
        armed_q <= ~ring_in & (zeros_q == 7'(ARM_ZEROS - 1));
      end

      // Count the slots of a frame
      if (start) begin
        in_frame_q <= 1'b1;
        slot_q <= 7'd1;
      end else if (in_frame_q) begin
        in_frame_q <= (slot_q != 7'(SLOT_LAST));
        slot_q <= slot_q + 7'd1;
      end

      // Check the frame
      if (start) begin
        check_q <= CHECK_SEED;
        intact_q <= 1'b0;
      end else if (in_checked) begin
        check_q <= check_next;
      end else if (at_stop) begin
        intact_q <= intact;
      end

      // Decrement the hop count, least significant bit first
      if (start) begin
        borrow_q <= 1'b1;
        hop_zero_q <= 1'b1;
      end else if (in_hop) begin
        borrow_q <= borrow_q & ~ring_in;
        hop_zero_q <= hop_zero_q & ~ring_in;
      end

      // Take the access at hop count zero. Refuse it while an older request is unanswered, so that
      // the request toggle never flips twice.
      if (at_done) begin
        execute_q <= take;
        failed_q <= ~core_rst_seen_n | ~acked;
      end else if (in_frame_q && slot_q == 7'(SLOT_LAST)) begin
        execute_q <= 1'b0;
      end else if (execute_q) begin
        failed_q <= failed;
      end

      if (execute_q && at_write) begin
        write_q <= ring_in;
      end

      if (decide) begin
        status_q <= write_q ? write_final : status_now;
        answered_q <= (status_now != STATUS_CORE_RESET);
      end else if (close_read) begin
        status_q <= read_final;
      end
    end
  end

  // Shift in the direction, the address and the write data. These fields are
  // held for the core until the access is answered, so they change only for
  // an access that owns them, and only the core reset clears them: a ring
  // reset must not change a request that the core may be executing.
  clock_gate address_gate (
    .clk         (unit_clk),
    .enable      (owned),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge ring_hs_rst_n) begin
    if (!ring_hs_rst_n) begin
      req_write_q <= 1'b0;
      address_q <= 8'd0;
    end else begin
      if (at_write) begin
        req_write_q <= ring_in;
      end
      if (in_address) begin
        address_q <= {address_q[6:0], ring_in};
      end
    end
  end

  clock_gate data_gate (
    .clk         (unit_clk),
    .enable      (owned & req_write_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge ring_hs_rst_n) begin
    if (!ring_hs_rst_n) begin
      data_q <= 32'd0;
    end else if (in_data) begin
      data_q <= {data_q[30:0], ring_in};
    end
  end

  // Flip the request toggle with the buses already held
  always_ff @(posedge unit_clk or negedge ring_hs_rst_n) begin
    if (!ring_hs_rst_n) begin
      req_toggle_q <= 1'b0;
    end else if (issue) begin
      req_toggle_q <= ~req_toggle_q;
    end
  end

  assign ring_out = ring_out_q;
  assign req_toggle = req_toggle_q;
  assign req_write = req_write_q;
  assign req_addr = address_q;
  assign req_wdata = data_q;

endmodule
