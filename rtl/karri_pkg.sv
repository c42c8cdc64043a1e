// Karri-CMP common definitions

package karri_pkg;

  // Stream output FIFO depth in beats
  localparam int STREAM_FIFO_DEPTH = 8;

  // Descriptor layout {start, length, exponent, row, frame, truncated, sof_error}
  localparam int DESC_START_LSB = 29;
  localparam int DESC_LENGTH_LSB = 20;
  localparam int DESC_EXPONENT_LSB = 17;
  localparam int DESC_ROW_LSB = 10;
  localparam int DESC_FRAME_LSB = 2;
  localparam int DESC_TRUNCATED_BIT = 1;
  localparam int DESC_SOF_ERROR_BIT = 0;

  // Register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_EXPONENT = 8'h02;
  localparam logic [7:0] ADDR_ID = 8'h03;
  localparam logic [7:0] ADDR_RATE = 8'h04;
  localparam logic [7:0] ADDR_FILL_MARKS = 8'h05;
  localparam logic [7:0] ADDR_RECIP_BASE = 8'h08;

  // ID register fields
  localparam logic [15:0] ID_CODE = 16'h4B43;
  localparam logic [7:0] ID_VERSION = 8'h01;

  // Register reset values
  localparam logic [3:0] RESET_LANE_ENABLE = 4'h0;
  localparam logic [8:0] RESET_BUDGET = 9'd28;
  localparam logic [2:0] RESET_E_MIN = 3'd0;
  localparam logic [2:0] RESET_E_MAX = 3'd7;
  localparam logic [4:0] RESET_DESC_MARK = 5'd8;
  localparam logic [9:0] RESET_HIGH_MARK = 10'd384;
  localparam logic [9:0] RESET_LOW_MARK = 10'd128;
  localparam logic [15:0] RESET_RECIP = 16'h8000;
  localparam logic [15:0] RECIP_MAX = 16'h8000;

  // Ring frame slots
  localparam int SLOT_HOP_FIRST = 1;
  localparam int SLOT_HOP_LAST = 4;
  localparam int SLOT_DONE = 5;
  localparam int SLOT_WRITE = 6;
  localparam int SLOT_ADDR_FIRST = 7;
  localparam int SLOT_ADDR_LAST = 14;
  localparam int SLOT_READ_STATUS = 21;
  localparam int SLOT_DATA_FIRST = 23;
  localparam int SLOT_DATA_LAST = 54;
  localparam int SLOT_CHECK_FIRST = 55;
  localparam int SLOT_CHECK_LAST = 62;
  localparam int SLOT_STOP = 63;
  localparam int SLOT_STATUS = 70;
  localparam int SLOT_LAST = 71;

  // Ring frame check: CRC-8, x^8 + x^2 + x + 1, from 0xFF
  localparam logic [7:0] CHECK_POLY = 8'h07;
  localparam logic [7:0] CHECK_SEED = 8'hFF;

  // Zeros a node must see on ring_in after its reset before it takes a frame
  localparam int ARM_ZEROS = 64;

  // Access status
  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd3;

endpackage
