// Register ring host
`timescale 1ns / 1ps
module karri_ring_host (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in,
  input  logic ring_out
);

  localparam int SLOTS = 72;
  localparam int STOP_SLOT = 63;
  localparam int ARM_ZEROS = 64;

  // Idle after a ring reset, plus one cycle for each node before the last
  localparam int NODES = 1;
  localparam int IDLE_AFTER_RESET = 70 + NODES - 1;

  typedef logic [0:SLOTS-1] frame_t;

  typedef struct {
    bit         write;
    logic [7:0] address;
    logic [31:0] data;
    logic [3:0] hop;
    bit         done;
    bit         answered;
    int         cut;
    int         flip;
    bit         raw;
  } queued_t;

  int errors = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int unsigned edge_count = 0;
  int tx_slot = -1;
  int idle_left = 0;

  queued_t     tx_queue [$];
  frame_t      sent_frame [$];
  int unsigned sent_edge [$];
  frame_t      received_frame [$];
  int unsigned received_edge [$];

  frame_t      rx_shift;
  int          rx_count = 0;
  int unsigned rx_start = 0;

  // Node arming, followed from the line the node sees
  bit          node_armed = 0;
  int          node_zero_run = 0;
  int          edges_after_release = 0;
  int unsigned armed_edge = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH %0t ring: %s", $time, text);
  endfunction

  // CRC-8, x^8 + x^2 + x + 1, over direction, address and data as sent
  function automatic logic [7:0] frame_check(frame_t frame);
    logic [7:0] crc;
    bit feedback;
    crc = 8'hFF;
    for (int slot = 6; slot <= 54; slot++) begin
      if (slot >= 15 && slot <= 22)
        continue;
      feedback = crc[7] ^ frame[slot];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit intact(frame_t frame);
    return frame[55:62] == frame_check(frame) && frame[STOP_SLOT];
  endfunction

  // Build a frame from its fields
  function automatic frame_t make_frame(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] hop,
                                        bit done);
    frame_t frame;
    frame = '0;
    frame[0] = 1'b1;
    frame[1] = hop[0];
    frame[2] = hop[1];
    frame[3] = hop[2];
    frame[4] = hop[3];
    frame[5] = done;
    frame[6] = write;
    frame[7:14] = address;
    frame[23:54] = write ? data : 32'h0;
    frame[55:62] = frame_check(frame);
    frame[STOP_SLOT] = 1'b1;
    return frame;
  endfunction

  function automatic logic [3:0] hop_of(frame_t frame);
    return {frame[4], frame[3], frame[2], frame[1]};
  endfunction

  // Send slots on the falling edge. A damaged frame has one slot inverted
  // (flip) or zeros from slot cut on.
  initial begin
    queued_t request;
    frame_t current;
    ring_in = 1'b0;
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n)
        idle_left = IDLE_AFTER_RESET;
      if (tx_slot < 0 && tx_queue.size() != 0 && (tx_queue[0].raw || (ring_rst_n && idle_left == 0))) begin
        request = tx_queue.pop_front();
        current = make_frame(request.write, request.address, request.data, request.hop, request.done);
        if (request.flip >= 0 && request.flip < SLOTS)
          current[request.flip] = ~current[request.flip];
        for (int slot = request.cut; slot < SLOTS; slot++)
          current[slot] = 1'b0;
        if (request.answered) begin
          sent_frame.push_back(current);
          sent_edge.push_back(edge_count + 1);
        end
        frames_sent++;
        tx_slot = 0;
      end
      if (tx_slot >= 0) begin
        ring_in = current[tx_slot];
        tx_slot = (tx_slot == SLOTS - 1) ? -1 : tx_slot + 1;
      end else begin
        ring_in = 1'b0;
      end
      // Count the idle cycles after a release, from the last one sent
      if (ring_rst_n && idle_left > 0)
        idle_left = ring_in ? IDLE_AFTER_RESET : idle_left - 1;
    end
  end

  bit reset_seen = 0;
  bit sample_armed = 0;

  // Collect frames and follow the node's arming on the rising edge
  always @(posedge ring_clk) begin
    bit armed_now;
    edge_count++;
    if (!ring_rst_n)
      reset_seen = 1;
    if (!reset_seen) begin
      // Judge nothing before the first ring reset: flops start at random values
    end else if (!ring_rst_n) begin
      if (ring_out)
        report("ring_out high during ring reset");
      rx_count = 0;
    end else if (rx_count == 0) begin
      // The node sampled this start one edge earlier
      if (ring_out && !sample_armed)
        report($sformatf("ring_out high at edge %0d, before the node armed", edge_count));
      if (ring_out) begin
        rx_shift = '0;
        rx_shift[0] = 1'b1;
        rx_count = 1;
        rx_start = edge_count;
      end
    end else begin
      rx_shift[rx_count] = ring_out;
      rx_count++;
      if (rx_count == SLOTS) begin
        rx_count = 0;
        frames_received++;
        if (received_frame.size() >= sent_frame.size())
          report($sformatf("frame on ring_out with no frame outstanding: %b", rx_shift));
        received_frame.push_back(rx_shift);
        received_edge.push_back(rx_start);
      end
    end

    // Count the low samples from the third edge after the release
    armed_now = 0;
    if (!ring_rst_n) begin
      node_armed = 0;
      node_zero_run = 0;
      edges_after_release = 0;
    end else begin
      if (edges_after_release < 3)
        edges_after_release++;
      if (edges_after_release >= 3) begin
        armed_now = node_armed;
        if (!node_armed) begin
          node_zero_run = ring_in ? 0 : node_zero_run + 1;
          if (node_zero_run == ARM_ZEROS) begin
            node_armed = 1;
            armed_edge = edge_count;
          end
        end
      end
    end
    sample_armed = armed_now;
  end

  // Queue one access. A raw frame ignores the idle rule after a ring reset.
  function automatic void post(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] hop = 0,
                               bit done = 0, bit answered = 1, int cut = SLOTS, int flip = -1, bit raw = 0);
    tx_queue.push_back('{write, address, data, hop, done, answered && cut > 0, cut, flip, raw});
  endfunction

  // Pair each returned frame with the one sent, check what the node may
  // change, and queue the answer
  typedef struct {
    logic [1:0]  status;
    logic [1:0]  read_status;
    logic [31:0] data;
    bit          executed;
  } answer_t;
  answer_t answers [$];

  // Slots 21 and 22 of the answer that collect took last
  logic [1:0] last_read_status = 2'd0;

  initial begin
    frame_t sent;
    frame_t back;
    int unsigned sent_at;
    int unsigned back_at;
    logic [3:0] hop;
    frame_t unchanged;
    answer_t answer;
    bit sent_intact;
    forever begin
      @(posedge ring_clk);
      #1;

      // Give up on a frame that is overdue, with status 0
      if (sent_frame.size() != 0 && received_frame.size() == 0 && edge_count > sent_edge[0] + SLOTS + 4) begin
        report("no answer from the ring");
        void'(sent_frame.pop_front());
        void'(sent_edge.pop_front());
        answers.push_back('{2'd0, 2'd0, 32'h0, 1'b0});
      end
      while (received_frame.size() != 0 && sent_frame.size() != 0) begin
        sent = sent_frame.pop_front();
        sent_at = sent_edge.pop_front();
        back = received_frame.pop_front();
        back_at = received_edge.pop_front();
        if (back_at != sent_at + 1)
          report($sformatf("frame came back after %0d ring cycles, not 1", back_at - sent_at));
        hop = hop_of(sent);
        if (hop_of(back) != hop - 4'd1)
          report($sformatf("hop count %0d came back as %0d", hop, hop_of(back)));
        answer.executed = (hop == 0) && !sent[5];
        if (back[5] != (sent[5] || answer.executed))
          report($sformatf("done came back as %0d (hop %0d, done sent %0d)", back[5], hop, sent[5]));
        if (back[6] != sent[6] || back[7:14] != sent[7:14])
          report($sformatf("direction or address changed: sent %b/%h got %b/%h", sent[6], sent[7:14], back[6],
                           back[7:14]));
        answer.status = {back[70], back[71]};
        answer.read_status = {back[21], back[22]};
        answer.data = back[23:54];
        answers.push_back(answer);
        if (!answer.executed) begin
          unchanged = back;
          unchanged[1:4] = sent[1:4];
          if (unchanged != sent)
            report($sformatf("passed frame changed: sent %b got %b", sent, back));
          continue;
        end

        // Executed: only the read data and the status slots may change
        if (back[15:20] != sent[15:20] || back[64:69] != sent[64:69])
          report($sformatf("gap bits changed: gap A %b gap B %b", back[15:22], back[64:71]));
        if (back[55:63] != sent[55:63])
          report($sformatf("check or stop slots changed: sent %b got %b", sent[55:63], back[55:63]));
        sent_intact = intact(sent);
        if (!sent_intact && answer.status != 2'd0)
          report($sformatf("damaged frame answered with status %0d", answer.status));
        if (sent[6]) begin
          if (back[21:22] != sent[21:22])
            report($sformatf("write answered with read status bits %b", back[21:22]));
          if (back[23:54] != sent[23:54])
            report($sformatf("write data changed: sent %h got %h", sent[23:54], back[23:54]));
        end else if (sent_intact && back[21:22] != back[70:71]) begin
          report($sformatf("read status %b in gap A but %b in gap B", back[21:22], back[70:71]));
        end
      end
    end
  end

  // Take the oldest answer
  task automatic collect(output logic [1:0] status, output logic [31:0] data, output bit executed);
    answer_t answer;
    wait (answers.size() != 0);
    answer = answers.pop_front();
    last_read_status = answer.read_status;
    status = answer.status;
    data = answer.data;
    executed = answer.executed;
  endtask

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [1:0] status,
                        output logic [31:0] read_data);
    bit executed;
    post(write, address, data);
    collect(status, read_data, executed);
  endtask

  // Wait for the line to go quiet
  task automatic drain();
    while (tx_queue.size() != 0 || tx_slot >= 0)
      @(posedge ring_clk);
    repeat (3)
      @(posedge ring_clk);
  endtask

endmodule
