// PRACH detector package

package prach_pkg;

  // size parameter, set by the product's size package
  localparam int CMUL_PER_LANE = prach_size_pkg::CMUL_PER_LANE;

  localparam int LANES = 8;

  // identifiers
  localparam int TAG_BITS = 3;
  localparam int REP_BITS = 4;
  localparam int REGION_BITS = 4;
  localparam int KEY_BITS = 22;
  localparam int ROOT_BITS = 10;
  localparam int EXP_BITS = 4;

  // sequence lengths and transform sizes
  localparam int NZC_LONG = 839;
  localparam int NZC_SHORT = 139;
  localparam int NFFT_LONG = 1024;
  localparam int NFFT_SHORT = 256;

  // tone slots: 4 tones of 32 bits a word, 256 words a slot
  localparam int SLOTS = 2;
  localparam int SLOT_WORDS = 256;
  localparam int SHORT_REGIONS = 7;
  localparam int SHORT_REGION_WORDS = 36;
  localparam int SLOT_READ_LATENCY = 2;
  localparam logic [2:0] REGION_WHOLE_SLOT = 3'd7;

  // power bins
  localparam int BIN_BITS = 24;
  localparam int ACC_BITS = 32;
  localparam int POWER_HEADROOM = 7;

  // time base: 4,096 core cycles a unit, 2,700 units a 10 ms frame
  localparam int UNIT_CYCLES = 4096;
  localparam int FRAME_UNITS = 2700;

  // command bus, top to lanes
  localparam int CMD_OP_BITS = 3;
  localparam int CMD_DATA_BITS = 34;
  localparam logic [2:0] CMD_ALLOC = 3'd1;
  localparam logic [2:0] CMD_CORRELATE = 3'd2;
  localparam logic [2:0] CMD_EXPONENT = 3'd3;
  localparam logic [2:0] CMD_RELEASE = 3'd4;
  localparam logic [2:0] CMD_OCCASION = 3'd5;

  localparam int CMD_TAG_LSB = 0;
  localparam int CMD_REP_LSB = 3;
  localparam int CMD_REGION_LSB = 7;
  localparam int CMD_LONG_BIT = 11;
  localparam int CMD_KEY_LSB = 12;
  localparam int CMD_UINV_LSB = 12;
  localparam int CMD_EXP_LSB = 0;

  // event bus, lanes to top
  localparam int EVT_OP_BITS = 3;
  localparam int EVT_DATA_BITS = 8;
  localparam logic [2:0] EVT_READY = 3'd1;
  localparam logic [2:0] EVT_DROP = 3'd2;
  localparam logic [2:0] EVT_RELEASED = 3'd3;

  localparam int EVT_TAG_LSB = 0;
  localparam int EVT_REP_LSB = 3;

  // power profile bus, lanes to top
  localparam int PROF_DATA_BITS = 2 * BIN_BITS;

  // section header word
  localparam int HDR_KEY_LSB = 42;
  localparam int HDR_REP_LSB = 38;
  localparam int HDR_PRB_LSB = 30;
  localparam int HDR_WIDTH_LSB = 26;
  localparam int HDR_METHOD_LSB = 22;

  // descriptor
  localparam int DESC_BITS = 128;
  localparam int DESC_KEY_LSB = 0;
  localparam int DESC_LONG_BIT = 22;
  localparam int DESC_REPS_LSB = 23;
  localparam int DESC_ROOT_LSB = 27;
  localparam int DESC_ROOTS_LSB = 37;
  localparam int DESC_ROOT_INDEX_LSB = 41;
  localparam int DESC_NCS_LSB = 45;
  localparam int DESC_RESTRICTED_LSB = 55;
  localparam int DESC_WINDOWS_LSB = 57;
  localparam int DESC_PREAMBLE_LSB = 64;
  localparam int DESC_THRESHOLD_LSB = 70;
  localparam int DESC_DEADLINE_LSB = 78;

  // report
  localparam int RPT_BITS = 64;
  localparam logic [1:0] RPT_DETECTION = 2'd0;
  localparam logic [1:0] RPT_SUMMARY = 2'd1;

  // summary flags
  localparam int FLAG_DROPPED = 0;
  localparam int FLAG_DEADLINE = 1;
  localparam int FLAG_REJECTED = 2;

  // register ring
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ = 2'd2;
  localparam logic [1:0] RING_FETCH = 2'd3;
  localparam int RING_PACKET_BYTES = 7;
  localparam int RING_STATUS_ACK = 0;
  localparam int RING_STATUS_BUSY = 1;
  localparam int RING_STATUS_BAD_ADDRESS = 2;
  localparam int RING_STATUS_VALID = 3;

  // scan chains
  localparam int LANE_CHAINS = 6;
  localparam int TOP_CHAINS = 12;

endpackage
