// Luangwa-WGU package

package wgu_pkg;

  // array size
  parameter int COLUMNS = 8;
  parameter int PASSES = (8 + COLUMNS - 1) / COLUMNS;
  parameter int PASS_W = 3;

  // unit and partition shape
  parameter int PARTITIONS = 8;
  parameter int ROWS = 4;
  parameter int CHANNELS = 64;
  parameter int BLOCKS = 16;
  parameter int GROUPS = 16;
  parameter int TOKENS = 128;
  parameter int SCALE_BLOCKS = 4;
  parameter int SLOTS = 16;
  parameter int SELECT_COPIES = 4;

  // field widths
  parameter int TAG_W = 4;
  parameter int SLOT_W = 4;
  parameter int ACT_USER_W = 10;
  parameter int ERROR_EVENT_W = 3;

  // stream widths
  parameter int ACT_W = 256;
  parameter int GRAD_W = 128;
  parameter int MASK_W = 32;
  parameter int DRAIN_W = 64;
  parameter int RING_W = 48;

  // packet lengths in beats
  parameter int ACT_SCALE_BEATS = 8;
  parameter int ACT_BEATS = 264;
  parameter int GRAD_BEATS = 33;
  parameter int MASK_BEATS = 9;

  // scan
  parameter int SCAN_CHAINS_PARTITION = 4;
  parameter int SCAN_CHAINS_TOP = 35;

  // credits
  parameter int ACT_HALVES = 2;
  parameter int GRAD_SLOTS = 2;
  parameter int DRAIN_CREDITS = 4;
  parameter int DRAIN_FIFO_DEPTH = 16;

  // act_tuser fields
  parameter int USER_SLOT_LSB = 0;
  parameter int USER_FIRST = 4;
  parameter int USER_LAST = 5;
  parameter int USER_TAG_LSB = 6;

  // partition error events
  parameter int EVENT_BAD_MASK = 0;
  parameter int EVENT_TAG_MISMATCH = 1;
  parameter int EVENT_FRAMING = 2;

  // ring opcodes
  parameter logic [3:0] RING_READ = 4'h1;
  parameter logic [3:0] RING_WRITE = 4'h2;
  parameter logic [3:0] RING_READ_OK = 4'h9;
  parameter logic [3:0] RING_WRITE_OK = 4'hA;
  parameter logic [3:0] RING_RETRY = 4'hC;
  parameter logic [3:0] RING_ERROR = 4'hE;

  // register addresses
  parameter logic [7:0] REG_ID = 8'h00;
  parameter logic [7:0] REG_CONTROL = 8'h01;
  parameter logic [7:0] REG_ERROR = 8'h02;
  parameter logic [7:0] REG_PART_ERROR = 8'h03;
  parameter logic [7:0] REG_TILE_COUNT = 8'h04;
  parameter logic [7:0] REG_PACKET_COUNT = 8'h05;
  parameter logic [7:0] REG_SCRATCH = 8'h06;
  parameter logic [31:0] ID_VALUE = 32'h5747_0100;
  parameter logic [31:0] CONTROL_RESET = 32'h0000_0003;

  // ERROR register bits
  parameter int ERR_ACT_LENGTH = 0;
  parameter int ERR_GRAD_LENGTH = 1;
  parameter int ERR_MASK_LENGTH = 2;
  parameter int ERR_BAD_MASK = 3;
  parameter int ERR_TAG_MISMATCH = 4;
  parameter int ERR_FRAMING = 5;

endpackage
