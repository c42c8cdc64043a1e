// Stream scoreboard
`timescale 1ns / 1ps
module karri_scoreboard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   pix_valid,
  input  logic [3:0]   pix_sof,
  input  logic [11:0]  pix_class,
  input  logic [63:0]  pix_data,
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic         out_last,
  input  logic [63:0]  out_data,
  input  logic [3:0]   enable,
  input  logic [127:0] recip,
  input  logic [31:0]  rate,
  input  int           contexts,
  input  logic         allow_truncation,
  input  logic         exact_rate
);
  import karri_model_pkg::*;

  localparam int SLOTS = 4;
  localparam int MAX_FRAMES = 64;

  int errors = 0;
  int packets_checked = 0;
  int words_checked = 0;
  int beats = 0;
  longint cycle = 0;
  int edges_after_release = 0;
  bit reset_seen = 0;

  // Accepted pixels
  logic [18:0]  store [4][SLOTS][128][256];
  int           row_count [4][SLOTS][128];
  int           slot_frame [4][SLOTS];
  int           cut_row [4][SLOTS];
  logic [127:0] slot_recip [4][SLOTS];
  logic [31:0]  slot_rate [4][SLOTS];

  // Lane framing
  bit  in_frame [4];
  bit  seen_sof [4];
  int  column [4];
  int  row [4];
  int  frame_id [4];
  bit  [3:0] sof_error_seen = 4'b0;

  // Expected packet order
  int  next_frame [4];
  int  next_row [4];
  bit  lost [4];

  // Coder state
  int unsigned sum_a [4][32];
  int unsigned count_c [4][32];
  logic [15:0] previous_q [4][256];

  // Exponent history
  int  sequence_length [4];
  int  last_exponent [4];
  logic [6:0] last_bounds [4];
  bit  last_changed [4];
  int  length_one_back [4];
  int  length_two_back [4];
  int  model_exponent [4];
  bit  model_changed [4];
  int  truncated_packets [4];
  int  packets_per_lane [4];
  int  length_histogram [0:256];
  int  exponent_trace [4][256];
  logic [3:0] enable_before = 4'b0;
  longint frame_end_cycle [MAX_FRAMES];

  // Frames that a run expects to send nothing
  bit  skipped [4][MAX_FRAMES];

  // Every packet checked, in order of arrival
  typedef struct {
    int     lane;
    int     frame;
    int     row;
    int     length;
    int     coded_words;
    bit     truncated;
    bit     sof_error;
    longint cycle;
  } packet_t;
  packet_t packet_log [$];

  // Stream collection
  bit          in_packet = 0;
  logic [63:0] header_beat;
  logic [31:0] payload [$];
  bit          previous_valid = 0;
  bit          previous_ready = 0;
  logic [63:0] previous_data;
  bit          previous_last;

  function automatic void report(string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH %0t scoreboard: %s", $time, text);
  endfunction

  function automatic void clear_state();
    for (int n = 0; n < 4; n++) begin
      in_frame[n] = 0;
      seen_sof[n] = 0;
      column[n] = 0;
      row[n] = 0;
      frame_id[n] = -1;
      next_frame[n] = 0;
      next_row[n] = 0;
      lost[n] = 0;
      sequence_length[n] = 0;
      last_exponent[n] = 0;
      last_bounds[n] = 7'h70;
      last_changed[n] = 0;
      length_one_back[n] = 0;
      length_two_back[n] = 0;
      model_exponent[n] = 0;
      model_changed[n] = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_frame[n][s] = -1;
        cut_row[n][s] = -1;
      end
    end
    in_packet = 0;
    payload.delete();
  endfunction

  // Clear the counts of a run
  function automatic void clear_counts();
    packets_checked = 0;
    words_checked = 0;
    beats = 0;
    sof_error_seen = 4'b0;
    for (int n = 0; n < 4; n++) begin
      truncated_packets[n] = 0;
      packets_per_lane[n] = 0;
      for (int f = 0; f < MAX_FRAMES; f++)
        skipped[n][f] = 0;
    end
    for (int i = 0; i <= 256; i++)
      length_histogram[i] = 0;
    for (int f = 0; f < MAX_FRAMES; f++)
      frame_end_cycle[f] = -1;
    for (int n = 0; n < 4; n++)
      for (int y = 0; y < 256; y++)
        exponent_trace[n][y] = -1;
    packet_log.delete();
  endfunction

  initial begin
    clear_counts();
    clear_state();
  end

  // Advance past frames that send nothing
  function automatic void next_sent_frame(int n);
    next_frame[n]++;
    while (next_frame[n] < MAX_FRAMES && skipped[n][next_frame[n]])
      next_frame[n]++;
    next_row[n] = 0;
  endfunction

  // Start a frame in a lane
  function automatic void start_frame(int n);
    int s;
    frame_id[n]++;
    s = frame_id[n] % SLOTS;
    slot_frame[n][s] = frame_id[n];
    cut_row[n][s] = -1;
    slot_recip[n][s] = recip;
    slot_rate[n][s] = rate;
    for (int y = 0; y < 128; y++)
      row_count[n][s][y] = 0;
    in_frame[n] = 1;
    seen_sof[n] = 1;
    row[n] = 0;
    column[n] = 0;
  endfunction

  // Apply the framing rules to one pixel
  function automatic void accept_pixel(int n, bit sof, logic [18:0] value);
    int s;
    if (sof) begin
      // End the frame on any sof, enabled or not. A sof where column 0 is
      // due closes no row.
      if (in_frame[n]) begin
        if (column[n] != 0)
          cut_row[n][frame_id[n] % SLOTS] = row[n];
        sof_error_seen[n] = 1;
        in_frame[n] = 0;
      end
      if (!enable[n])
        return;
      start_frame(n);
    end else if (!in_frame[n]) begin
      if (enable[n] && seen_sof[n])
        sof_error_seen[n] = 1;
      return;
    end
    s = frame_id[n] % SLOTS;
    store[n][s][row[n]][column[n]] = value;
    row_count[n][s][row[n]] = column[n] + 1;
    column[n]++;
    if (column[n] == 256) begin
      column[n] = 0;
      row[n]++;
      if (row[n] == 128) begin
        in_frame[n] = 0;
        row[n] = 0;
      end
    end
  endfunction

  // Code one row from the accepted pixels
  function automatic int code_row(int n, int s, int y, int pixels, int exponent, ref logic [31:0] words[$]);
    logic [15:0] q_row [256];
    logic [63:0] buffer;
    int          buffered;
    int          bits;
    logic [15:0] west;
    logic [15:0] north;
    logic [15:0] northwest;
    logic [15:0] q;
    logic [15:0] residual;
    logic [2:0]  pixel_class;
    logic [15:0] step;
    int          context_number;
    int          k;
    int unsigned unary;
    logic [31:0] code;
    int          code_length;

    buffer = 0;
    buffered = 0;
    bits = 0;
    words.delete();
    for (int x = 0; x < pixels; x++) begin
      pixel_class = store[n][s][y][x][18:16];
      step = slot_recip[n][s][16 * pixel_class +: 16];
      q = quantize(store[n][s][y][x][15:0], step, 3'(exponent));
      west = (x > 0) ? q_row[x - 1] : 16'h0;
      north = (y > 0) ? previous_q[n][x] : 16'h0;
      northwest = (y > 0 && x > 0) ? previous_q[n][x - 1] : 16'h0;
      residual = fold(q, predict(west, north, northwest));
      context_number = context_index(west, north, northwest, contexts);
      k = rice_k(sum_a[n][context_number], count_c[n][context_number]);
      unary = 32'(residual) >> k;
      if (unary < 16) begin
        code_length = int'(unary) + 1 + k;
        code = (((32'd1 << unary) - 1) << (k + 1)) | (32'(residual) & ((32'd1 << k) - 1));
      end else begin
        code_length = 32;
        code = {16'hFFFF, residual};
      end
      buffer = (buffer << code_length) | 64'(code);
      buffered += code_length;
      bits += code_length;
      if (buffered >= 32) begin
        words.push_back(32'(buffer >> (buffered - 32)));
        buffered -= 32;
        buffer = buffer & ((64'd1 << buffered) - 1);
      end
      sum_a[n][context_number] += 32'(residual);
      count_c[n][context_number] += 1;
      if (count_c[n][context_number] == 64) begin
        sum_a[n][context_number] = sum_a[n][context_number] >> 1;
        count_c[n][context_number] = 32;
      end
      q_row[x] = q;
    end
    if (buffered > 0)
      words.push_back(32'(buffer << (32 - buffered)));
    for (int x = 0; x < pixels; x++)
      previous_q[n][x] = q_row[x];
    return bits;
  endfunction

  // Check the exponent of a row against the rate rules
  function automatic void check_exponent(int n, int exponent, int length, logic [31:0] rate_value);
    int budget;
    int minimum;
    int maximum;
    int judged;
    int target;
    budget = int'(rate_value[8:0]);
    minimum = int'(rate_value[18:16]);
    maximum = int'(rate_value[22:20]);

    // Apply the lower bound last, so e_min wins when it is above e_max
    if (maximum < minimum)
      maximum = minimum;
    if (exponent < minimum || exponent > maximum)
      report($sformatf("lane %0d exponent %0d outside [%0d, %0d]", n, exponent, minimum, maximum));
    // Restart the step checks when new bounds apply, because the clamp may
    // then move the exponent by more than one step
    if (rate_value[22:16] != last_bounds[n])
      sequence_length[n] = 0;
    last_bounds[n] = rate_value[22:16];
    if (sequence_length[n] > 0) begin
      if (exponent > last_exponent[n] + 1 || exponent < last_exponent[n] - 1)
        report($sformatf("lane %0d exponent moved from %0d to %0d in one row", n, last_exponent[n], exponent));
      if (last_changed[n] && exponent != last_exponent[n])
        report($sformatf("lane %0d exponent changed twice in a row (%0d to %0d)", n, last_exponent[n], exponent));
    end
    if (exact_rate) begin
      judged = (sequence_length[n] >= 2) ? length_two_back[n] : 0;
      if (model_changed[n]) begin
        model_changed[n] = 0;
      end else begin
        target = model_exponent[n];
        if (judged > budget)
          target++;
        else if (2 * judged < budget)
          target--;
        if (target > maximum)
          target = maximum;
        if (target < minimum)
          target = minimum;
        model_changed[n] = (target != model_exponent[n]);
        model_exponent[n] = target;
      end
      if (exponent != model_exponent[n])
        report($sformatf("lane %0d row exponent expected %0d got %0d (judged length %0d)", n,
                         model_exponent[n], exponent, judged));
    end
    last_changed[n] = (sequence_length[n] > 0) && (exponent != last_exponent[n]);
    last_exponent[n] = exponent;
    length_two_back[n] = length_one_back[n];
    length_one_back[n] = length;
    sequence_length[n]++;
  endfunction

  // Check one whole packet
  function automatic void check_packet(logic [63:0] header, ref logic [31:0] words[$]);
    int n;
    int frame_field;
    int row_field;
    int exponent;
    int length;
    bit truncated;
    bit sof_error;
    int s;
    int pixels;
    bit cut;
    int bits;
    int model_words;
    logic [31:0] expected [$];

    n = int'(header[63:62]);
    frame_field = int'(header[61:54]);
    row_field = int'(header[53:47]);
    exponent = int'(header[46:44]);
    length = int'(header[43:35]);
    truncated = header[34];
    sof_error = header[33];
    packets_checked++;
    packets_per_lane[n]++;
    if (length <= 256)
      length_histogram[length]++;
    if (header[32:0] != 0)
      report($sformatf("lane %0d header low bits not zero: %h", n, header));
    if (length > 256)
      report($sformatf("lane %0d length %0d above 256", n, length));

    // Order within the lane
    if (frame_id[n] < next_frame[n]) begin
      report($sformatf("lane %0d packet frame %0d row %0d but the lane has started no such frame",
                       n, frame_field, row_field));
      return;
    end
    if (frame_field != next_frame[n] % 256 || row_field != next_row[n]) begin
      if (!lost[n])
        report($sformatf("lane %0d packet order: expected frame %0d row %0d, got frame %0d row %0d",
                         n, next_frame[n] % 256, next_row[n], frame_field, row_field));
      lost[n] = 1;
      for (int f = next_frame[n]; f <= frame_id[n]; f++)
        if (f % 256 == frame_field) begin
          next_frame[n] = f;
          next_row[n] = row_field;
        end
      if (frame_field != next_frame[n] % 256 || row_field != next_row[n])
        return;
    end
    s = next_frame[n] % SLOTS;
    if (slot_frame[n][s] != next_frame[n]) begin
      report($sformatf("lane %0d frame %0d delivered after its pixels were overwritten", n, frame_field));
      return;
    end
    if (next_frame[n] < MAX_FRAMES && cycle > frame_end_cycle[next_frame[n]])
      frame_end_cycle[next_frame[n]] = cycle;

    // Flags
    pixels = row_count[n][s][row_field];
    cut = (cut_row[n][s] == row_field);
    if (cut) begin
      if (!truncated || !sof_error)
        report($sformatf("lane %0d frame %0d row %0d ended by sof: flags truncated %0d sof error %0d",
                         n, frame_field, row_field, truncated, sof_error));
    end else begin
      if (sof_error)
        report($sformatf("lane %0d frame %0d row %0d has the sof error flag", n, frame_field, row_field));
      if (truncated && !allow_truncation)
        report($sformatf("lane %0d frame %0d row %0d truncated (length %0d)", n, frame_field, row_field, length));
      if (!truncated && pixels != 256)
        report($sformatf("lane %0d frame %0d row %0d sent with %0d of 256 pixels received",
                         n, frame_field, row_field, pixels));
    end
    if (truncated)
      truncated_packets[n]++;

    // Payload
    if (row_field == 0) begin
      for (int c = 0; c < 32; c++) begin
        sum_a[n][c] = 16;
        count_c[n][c] = 1;
      end
    end
    bits = code_row(n, s, row_field, pixels, exponent, expected);
    model_words = expected.size();
    if (!truncated && length != model_words)
      report($sformatf("lane %0d frame %0d row %0d e %0d length expected %0d got %0d", n, frame_field,
                       row_field, exponent, model_words, length));
    if (truncated && length > model_words)
      report($sformatf("lane %0d frame %0d row %0d truncated length %0d above the %0d words coded", n,
                       frame_field, row_field, length, model_words));
    if (cut && length < bits / 32)
      report($sformatf("lane %0d frame %0d row %0d sof-ended length %0d below the %0d full words coded", n,
                       frame_field, row_field, length, bits / 32));
    if (!lost[n] || row_field == 0) begin
      lost[n] = 0;
      for (int i = 0; i < length && i < model_words && i < words.size(); i++) begin
        words_checked++;
        if (words[i] != expected[i]) begin
          report($sformatf("lane %0d frame %0d row %0d e %0d word %0d expected %h got %h", n, frame_field,
                           row_field, exponent, i, expected[i], words[i]));
          break;
        end
      end
    end

    // Exponent
    if (next_frame[n] < 2)
      exponent_trace[n][128 * next_frame[n] + row_field] = exponent;
    check_exponent(n, exponent, length, slot_rate[n][s]);
    if (truncated) begin
      sequence_length[n] = 0;
      last_changed[n] = 0;
    end

    packet_log.push_back('{n, next_frame[n], row_field, length, model_words, truncated, sof_error, cycle});

    // Advance
    if (truncated || row_field == 127) begin
      next_sent_frame(n);
    end else begin
      next_row[n]++;
    end
  endfunction

  // Sample the ports
  always @(posedge clk) begin
    logic [63:0] word_pair;
    int expected_beats;
    cycle++;
    if (!rst_n)
      reset_seen = 1;
    if (!reset_seen) begin
      // Judge no output before the first reset: flops start at random values
    end else if (!rst_n) begin
      edges_after_release = 0;
      clear_state();
      if (out_valid)
        report("out_valid high during core reset");
    end else begin
      if (edges_after_release < 4)
        edges_after_release++;
      if (edges_after_release <= 3 && out_valid)
        report($sformatf("out_valid high at edge %0d after reset release", edges_after_release));

      // Pixels
      for (int n = 0; n < 4; n++)
        if (enable[n] && !enable_before[n])
          seen_sof[n] = 0;
      enable_before = enable;
      if (edges_after_release >= 3)
        for (int n = 0; n < 4; n++)
          if (pix_valid[n])
            accept_pixel(n, pix_sof[n], {pix_class[3 * n +: 3], pix_data[16 * n +: 16]});

      // Stream handshake rules
      if (previous_valid && !previous_ready) begin
        if (!out_valid)
          report("out_valid fell without a transfer");
        else if (out_data != previous_data || out_last != previous_last)
          report($sformatf("beat changed while stalled: %h/%0d to %h/%0d", previous_data, previous_last,
                           out_data, out_last));
      end

      // Beats
      if (out_valid && out_ready) begin
        beats++;
        if (!in_packet) begin
          header_beat = out_data;
          payload.delete();
          in_packet = 1;
        end else begin
          payload.push_back(out_data[63:32]);
          payload.push_back(out_data[31:0]);
        end
        expected_beats = (int'(header_beat[43:35]) + 1) / 2;
        if (out_last) begin
          if (payload.size() / 2 != expected_beats)
            report($sformatf("lane %0d packet of length %0d ended after %0d payload beats",
                             header_beat[63:62], header_beat[43:35], payload.size() / 2));
          if (header_beat[35] && payload.size() >= 2 && payload[payload.size() - 1] != 0)
            report($sformatf("lane %0d odd-length packet with nonzero pad word %h", header_beat[63:62],
                             payload[payload.size() - 1]));
          check_packet(header_beat, payload);
          in_packet = 0;
        end else if (payload.size() / 2 >= expected_beats) begin
          report($sformatf("lane %0d packet of length %0d has no out_last on beat %0d", header_beat[63:62],
                           header_beat[43:35], payload.size() / 2));
        end
      end
    end
    previous_valid = out_valid && rst_n;
    previous_ready = out_ready;
    previous_data = out_data;
    previous_last = out_last;
  end

  // Find packets in the log
  function automatic int packet_index(int n, int frame, int row);
    foreach (packet_log[i])
      if (packet_log[i].lane == n && packet_log[i].frame == frame && packet_log[i].row == row)
        return i;
    return -1;
  endfunction

  function automatic int frame_packets(int n, int frame);
    int count;
    count = 0;
    foreach (packet_log[i])
      if (packet_log[i].lane == n && packet_log[i].frame == frame)
        count++;
    return count;
  endfunction

  function automatic int last_packet(int n);
    for (int i = packet_log.size() - 1; i >= 0; i--)
      if (packet_log[i].lane == n)
        return i;
    return -1;
  endfunction

  // Count rows that were received in full and never sent
  function automatic int missing_rows(bit print);
    int missing;
    int s;
    missing = 0;
    for (int n = 0; n < 4; n++) begin
      s = next_frame[n] % SLOTS;
      if (slot_frame[n][s] == next_frame[n] && next_frame[n] <= frame_id[n]
          && (row_count[n][s][next_row[n]] == 256 || cut_row[n][s] == next_row[n])) begin
        missing++;
        if (print)
          report($sformatf("lane %0d frame %0d row %0d received and never sent", n, next_frame[n] % 256,
                           next_row[n]));
      end
    end
    if (in_packet) begin
      missing++;
      if (print)
        report($sformatf("packet of lane %0d still open", header_beat[63:62]));
    end
    return missing;
  endfunction

endmodule
