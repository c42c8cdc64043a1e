// Frame start error bench
`timescale 1ns / 1ps

module karri_cmp_sof_tb;

  // Register addresses
  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] ID     = 8'h03;

  // STATUS fields
  localparam logic [31:0] IN_FRAME_BITS  = 32'h0000_000F;
  localparam logic [31:0] EMPTY_BITS     = 32'h0000_00F0;
  localparam logic [31:0] SOF_ERROR_BITS = 32'h0000_F000;
  localparam logic [31:0] ALL_BITS       = 32'hFFFF_FFFF;

  // A lane's empty bit is left unread while pixels pass its input register
  localparam logic [31:0] BUSY_MASK = ~EMPTY_BITS;

  localparam int COLUMNS = 256;
  localparam int ROWS = 128;
  localparam int FRAME_PIXELS = COLUMNS * ROWS;

  // A complete row holds 256 codes of at least one bit each
  localparam int MIN_ROW_WORDS = COLUMNS / 32;
  localparam int MAX_ROW_WORDS = 256;

  // Clocks and pins
  real  period_ns = 8.333;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [3:0]  pix_valid = 4'b0;
  logic [3:0]  pix_sof = 4'b0;
  logic [11:0] pix_class = 12'b0;
  logic [63:0] pix_data = 64'b0;
  logic        out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 16'b0;
  wire         ring_in;
  wire         ring_out;
  wire         out_valid;
  wire         out_last;
  wire  [63:0] out_data;
  wire  [15:0] scan_out;

  int errors = 0;

  karri_cmp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix0_valid (pix_valid[0]),
    .pix0_sof   (pix_sof[0]),
    .pix0_class (pix_class[2:0]),
    .pix0_data  (pix_data[15:0]),
    .pix1_valid (pix_valid[1]),
    .pix1_sof   (pix_sof[1]),
    .pix1_class (pix_class[5:3]),
    .pix1_data  (pix_data[31:16]),
    .pix2_valid (pix_valid[2]),
    .pix2_sof   (pix_sof[2]),
    .pix2_class (pix_class[8:6]),
    .pix2_data  (pix_data[47:32]),
    .pix3_valid (pix_valid[3]),
    .pix3_sof   (pix_sof[3]),
    .pix3_class (pix_class[11:9]),
    .pix3_data  (pix_data[63:48]),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  karri_ring_host ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #13.7;
    forever begin
      #25.0;
      ring_clk = ~ring_clk;
    end
  end

  task automatic fail(string text);
    errors++;
    $display("BENCH FAIL [%0t] missing: %s", $time, text);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  // Stream monitor
  bit monitor_on = 0;
  bit in_packet = 0;
  int beats_left = 0;
  int beats = 0;
  int packets [4] = '{0, 0, 0, 0};
  int next_frame [4] = '{0, 0, 0, 0};
  int next_row [4] = '{0, 0, 0, 0};

  task automatic take_header(logic [63:0] header, logic last);
    int lane;
    int frame;
    int row;
    int length;
    lane = int'(header[63:62]);
    frame = int'(header[61:54]);
    row = int'(header[53:47]);
    length = int'(header[43:35]);
    if (frame != next_frame[lane] % 256 || row != next_row[lane])
      fail($sformatf("lane %0d: packet of frame %0d row %0d, frame %0d row %0d expected", lane, frame, row,
                     next_frame[lane] % 256, next_row[lane]));
    if (header[34] || header[33])
      fail($sformatf("lane %0d frame %0d row %0d: flags truncated %0d sof error %0d, none expected", lane, frame,
                     row, header[34], header[33]));
    if (header[32:0] != 33'h0)
      fail($sformatf("lane %0d row %0d: header bits 32:0 expected 0, got %h", lane, row, header[32:0]));
    if (length < MIN_ROW_WORDS || length > MAX_ROW_WORDS)
      fail($sformatf("lane %0d row %0d: length %0d words, %0d to %0d expected", lane, row, length, MIN_ROW_WORDS,
                     MAX_ROW_WORDS));
    beats_left = (length + 1) / 2;
    if (last != (beats_left == 0))
      fail($sformatf("lane %0d row %0d: out_last %0d on the header of a %0d-word packet", lane, row, last,
                     length));
    in_packet = (beats_left != 0);
    packets[lane]++;

    // Follow the received header, so that one fault reports once
    next_frame[lane] = (row == ROWS - 1) ? frame + 1 : frame;
    next_row[lane] = (row + 1) % ROWS;
  endtask

  always @(posedge clk) begin
    if (monitor_on && rst_n && out_valid && out_ready) begin
      beats++;
      if (!in_packet) begin
        take_header(out_data, out_last);
      end else begin
        beats_left--;
        if (out_last != (beats_left == 0))
          fail($sformatf("out_last %0d with %0d payload beats left", out_last, beats_left));
        in_packet = (beats_left != 0);
      end
    end
  end

  task automatic check_packets(int expected, string when);
    if (in_packet)
      fail($sformatf("stream quiet inside a packet %s", when));
    for (int n = 0; n < 4; n++)
      if (packets[n] != expected)
        fail($sformatf("lane %0d sent %0d packets %s, %0d expected", n, packets[n], when, expected));
    $display("[%0t] missing: packets per lane %0d %0d %0d %0d %s, %0d beats", $time, packets[0], packets[1],
             packets[2], packets[3], when, beats);
  endtask

  task automatic wait_stream_quiet(int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      quiet = out_valid ? 0 : quiet + 1;
    end
  endtask

  // Register access through the ring
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [1:0] status;
    logic [31:0] back;
    ring.access(1'b1, address, data, status, back);
    if (status != 2'd1)
      fail($sformatf("write %h to register %h: status 1 expected, got %0d", data, address, status));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [1:0] status;
    ring.access(1'b0, address, 32'h0, status, data);
    if (status != 2'd1)
      fail($sformatf("read of register %h: status 1 expected, got %0d", address, status));
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask, string when);
    logic [31:0] value;
    read_register(STATUS, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("STATUS %s: expected %h under mask %h, got %h", when, expected, mask, value));
    else
      $display("[%0t] missing: STATUS %h %s", $time, value, when);
  endtask

  // Pixel drivers
  logic [31:0] random_state [4];
  int frame_position [4];
  int stray_pixels [4];
  bit stray_stop = 0;
  int lanes_done = 0;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // A plane that rises along the row and falls down the columns has its
  // northwest neighbour between west and north, so the predictor takes
  // W + N - NW and only the noise of two bits is coded.
  function automatic logic [15:0] frame_value(int lane, int frame, int index);
    int row;
    int column;
    int noise;
    row = index / COLUMNS;
    column = index % COLUMNS;
    noise = ((column * 37) ^ (row * 11) ^ (lane * 5) ^ frame) & 3;
    return 16'(20000 + 700 * lane + 50 * frame + 3 * column - 2 * row + noise);
  endfunction

  task automatic put_pixel(int lane, bit sof, logic [2:0] class_value, logic [15:0] value);
    @(negedge clk);
    pix_valid[lane] = 1'b1;
    pix_sof[lane] = sof;
    pix_class[3 * lane +: 3] = class_value;
    pix_data[16 * lane +: 16] = value;
  endtask

  task automatic idle_lane(int lane, int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid[lane] = 1'b0;
      pix_sof[lane] = 1'b0;
    end
  endtask

  task automatic frame_run(int lane, int frame, int count);
    for (int i = 0; i < count; i++) begin
      put_pixel(lane, i == 0, 3'((i / COLUMNS + lane) % 8), frame_value(lane, frame, i));
      frame_position[lane] = i;
    end
  endtask

  // Drive one pixel without sof, then a gap of one to eight cycles after
  // about one pixel in eight
  task automatic put_stray_pixel(int lane);
    logic [31:0] random;
    random = next_random(random_state[lane]);
    put_pixel(lane, 1'b0, random[10:8], random[31:16]);
    stray_pixels[lane]++;
    if (random[4:2] == 3'd0)
      idle_lane(lane, 1 + int'(random[7:5]));
  endtask

  task automatic stray_run(int lane, int count);
    repeat (count)
      put_stray_pixel(lane);
    idle_lane(lane, 1);
  endtask

  task automatic stray_run_until_stop(int lane, int tail);
    while (!stray_stop)
      put_stray_pixel(lane);
    stray_run(lane, tail);
  endtask

  function automatic int fewest_stray_pixels();
    int fewest;
    fewest = stray_pixels[0];
    for (int n = 1; n < 4; n++)
      if (stray_pixels[n] < fewest)
        fewest = stray_pixels[n];
    return fewest;
  endfunction

  function automatic int lowest_frame_position();
    int lowest;
    lowest = frame_position[0];
    for (int n = 1; n < 4; n++)
      if (frame_position[n] < lowest)
        lowest = frame_position[n];
    return lowest;
  endfunction

  task automatic clear_lane_counts();
    lanes_done = 0;
    stray_stop = 0;
    for (int n = 0; n < 4; n++) begin
      stray_pixels[n] = 0;
      frame_position[n] = -1;
    end
  endtask

  task automatic wait_lanes_done();
    while (lanes_done < 4)
      @(negedge clk);
  endtask

  // Bring both domains out of reset
  task automatic start_up();
    logic [31:0] id;

    // Hold both resets high first, so that the reset synchronizers start
    // from ones whatever value the simulator gave their flops
    repeat (2)
      @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    monitor_on = 1;
    repeat (4)
      @(negedge ring_clk);

    // Read the identity and the reset status
    read_register(ID, id);
    if (id[31:16] != 16'h4B43 || id[7:0] != 8'h01)
      fail($sformatf("ID expected 4b43xx01, got %h", id));
    $display("[%0t] missing: out of reset, ID %h", $time, id);
    check_status(EMPTY_BITS, ALL_BITS, "after reset");
  endtask

  // Pixels without sof before the first frame
  task automatic run_before_first_sof();
    write_register(CTRL, 32'hF);
    wait_cycles(16);
    $display("[%0t] missing: lanes enabled, pixels without sof before any frame", $time);
    clear_lane_counts();
    for (int n = 0; n < 4; n++) begin
      automatic int lane = n;
      fork
        begin
          idle_lane(lane, 1 + 5 * lane);
          stray_run(lane, 400 + 45 * lane);
          lanes_done++;
        end
      join_none
    end
    while (fewest_stray_pixels() < 100)
      @(negedge clk);
    check_status(32'h0, BUSY_MASK, "during pixels before the first sof");
    wait_lanes_done();
    wait_cycles(100);
    $display("[%0t] missing: %0d %0d %0d %0d pixels dropped before the first sof", $time, stray_pixels[0],
             stray_pixels[1], stray_pixels[2], stray_pixels[3]);
    check_status(EMPTY_BITS, ALL_BITS, "after pixels before the first sof");
    check_packets(0, "before the first sof");
  endtask

  // Complete frame, then one run without sof cleared in its middle
  task automatic run_missing_sof();
    int start_gap [4] = '{1, 4, 7, 10};
    int stray_gap [4] = '{0, 1, 9, 40};
    int stray_tail [4] = '{120, 0, 333, 57};
    int at_clear [4];

    $display("[%0t] missing: frame 0 with sof, then pixels without sof", $time);
    clear_lane_counts();
    for (int n = 0; n < 4; n++) begin
      automatic int lane = n;
      fork
        begin
          idle_lane(lane, start_gap[lane]);
          frame_run(lane, 0, FRAME_PIXELS);
          idle_lane(lane, stray_gap[lane]);
          stray_run_until_stop(lane, stray_tail[lane]);
          lanes_done++;
        end
      join_none
    end

    // Check the frame bits halfway through the frame
    while (lowest_frame_position() < FRAME_PIXELS / 2)
      @(negedge clk);
    check_status(IN_FRAME_BITS, ALL_BITS, "inside frame 0");

    // Read the sticky bit once every lane has dropped its first pixel
    while (fewest_stray_pixels() < 1)
      @(negedge clk);
    $display("[%0t] missing: frame 0 complete on every lane, pixels without sof follow", $time);
    wait_cycles(40);
    check_status(SOF_ERROR_BITS, BUSY_MASK, "after the first pixel without sof");

    // Clear the sticky bits while the run goes on
    write_register(STATUS, SOF_ERROR_BITS);
    for (int n = 0; n < 4; n++)
      at_clear[n] = stray_pixels[n];
    $display("[%0t] missing: sof errors cleared after %0d %0d %0d %0d pixels without sof", $time, at_clear[0],
             at_clear[1], at_clear[2], at_clear[3]);
    wait_cycles(150);
    check_status(32'h0, BUSY_MASK, "later in the same run");
    stray_stop = 1;
    wait_lanes_done();

    // Require a long stretch of the run after the clear on every lane
    for (int n = 0; n < 4; n++)
      if (stray_pixels[n] - at_clear[n] < 200)
        fail($sformatf("lane %0d: %0d pixels without sof after the clear, at least 200 expected", n,
                       stray_pixels[n] - at_clear[n]));
    $display("[%0t] missing: run ended after %0d %0d %0d %0d pixels without sof", $time, stray_pixels[0],
             stray_pixels[1], stray_pixels[2], stray_pixels[3]);
    wait_stream_quiet(200);
    check_status(EMPTY_BITS, ALL_BITS, "after the run without sof");
    check_packets(ROWS, "after frame 0");

    // Drive a second run after an idle gap
    $display("[%0t] missing: second run without sof after an idle gap", $time);
    clear_lane_counts();
    for (int n = 0; n < 4; n++) begin
      automatic int lane = n;
      fork
        begin
          idle_lane(lane, 400 + 150 * lane);
          stray_run(lane, 200 + 70 * lane);
          lanes_done++;
        end
      join_none
    end
    wait_lanes_done();
    wait_cycles(100);
    check_status(EMPTY_BITS, ALL_BITS, "after the second run without sof");
    check_packets(ROWS, "after the second run");
  endtask

  // Complete frame, then the enables cleared and set again
  task automatic run_enable_toggle();
    $display("[%0t] missing: frame 1 with sof, then the enables cleared and set again", $time);
    clear_lane_counts();
    for (int n = 0; n < 4; n++) begin
      automatic int lane = n;
      fork
        begin
          idle_lane(lane, 2 + 5 * lane);
          frame_run(lane, 1, FRAME_PIXELS);
          idle_lane(lane, 1);
          lanes_done++;
        end
      join_none
    end
    while (lowest_frame_position() < FRAME_PIXELS / 2)
      @(negedge clk);
    check_status(IN_FRAME_BITS, ALL_BITS, "inside frame 1");
    wait_lanes_done();
    wait_stream_quiet(200);
    check_status(EMPTY_BITS, ALL_BITS, "after frame 1");
    check_packets(2 * ROWS, "after frame 1");

    // Clear the enables with no pixel since the end of frame 1
    write_register(CTRL, 32'h0);
    wait_cycles(16);

    // Drop pixels on disabled lanes 2 and 3 only, so that lanes 0 and 1
    // meet their first pixel after the frame once enabled again
    $display("[%0t] missing: pixels without sof on disabled lanes 2 and 3", $time);
    clear_lane_counts();
    lanes_done = 2;
    for (int n = 2; n < 4; n++) begin
      automatic int lane = n;
      fork
        begin
          idle_lane(lane, 3 * lane);
          stray_run(lane, 150 + 40 * lane);
          lanes_done++;
        end
      join_none
    end
    wait_lanes_done();
    wait_cycles(100);
    check_status(EMPTY_BITS, ALL_BITS, "after pixels on disabled lanes");

    // Enable again and drive pixels without sof
    write_register(CTRL, 32'hF);
    wait_cycles(16);
    $display("[%0t] missing: lanes enabled again, pixels without sof", $time);
    clear_lane_counts();
    for (int n = 0; n < 4; n++) begin
      automatic int lane = n;
      fork
        begin
          idle_lane(lane, 1 + 7 * lane);
          stray_run(lane, 250 + 30 * lane);
          lanes_done++;
        end
      join_none
    end
    wait_lanes_done();
    wait_cycles(100);
    check_status(EMPTY_BITS, ALL_BITS, "after pixels without sof on lanes enabled again");
    check_packets(2 * ROWS, "after the enables were set again");
  endtask

  // New frame after the errors
  task automatic run_new_frame();
    $display("[%0t] missing: frame 2 with sof, two rows and a part", $time);
    clear_lane_counts();
    for (int n = 0; n < 4; n++) begin
      automatic int lane = n;
      fork
        begin
          idle_lane(lane, 1 + 3 * lane);
          frame_run(lane, 2, 2 * COLUMNS + 40 + lane);
          idle_lane(lane, 1);
          lanes_done++;
        end
      join_none
    end
    wait_lanes_done();
    wait_stream_quiet(200);
    check_status(IN_FRAME_BITS, ALL_BITS, "inside frame 2");
    check_packets(2 * ROWS + 2, "after two rows of frame 2");
  endtask

  // Watchdog
  initial begin
    real limit_period;
    limit_period = 8.333;
    void'($value$plusargs("period_ns=%f", limit_period));
    #(260000.0 * limit_period);
    $display("BENCH FAIL [%0t] missing: watchdog, run did not finish", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // Run
  initial begin
    string test_name;
    test_name = "missing";
    for (int n = 0; n < 4; n++)
      random_state[n] = 32'h2545_F491 + 32'(n) * 32'h0193_1C5D;
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    $display("[%0t] missing: run %s, clk period %0.3f ns", $time, test_name, period_ns);
    if (test_name == "missing") begin
      start_up();
      run_before_first_sof();
      run_missing_sof();
      run_enable_toggle();
      run_new_frame();
      ring.drain();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    if (errors == 0 && ring.errors == 0) begin
      $display("[%0t] missing: every check passed", $time);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] missing: %0d errors, %0d in the ring host", $time, errors + ring.errors, ring.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
