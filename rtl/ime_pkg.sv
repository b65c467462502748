package ime_pkg;

  // sizing
  localparam int ROUND_STAGES = 1;
  localparam int CHANNELS = 8;
  localparam int INFLIGHT = 16;
  localparam int MAX_ENGINE_LINES = 4;

  // link fields
  localparam int ADDR_W = 34;
  localparam int DATA_W = 128;
  localparam int MASK_W = DATA_W / 8;
  localparam int LINE_W = ADDR_W - 6;
  localparam int BEATS_PER_LINE = 4;
  localparam int CHAN_W = 3;

  // check-line cache
  localparam int CC_LINES = 64;
  localparam int CC_INDEX_W = 6;
  localparam int CC_ENTRIES = 256;
  localparam int CC_TAG_W = 28;

  // staging buffer
  localparam int STAGE_LINES = 32;
  localparam int STAGE_ENTRIES = 128;

  // spine broadcast kinds
  localparam logic [1:0] BC_CFG_WRITE = 2'd0;
  localparam logic [1:0] BC_KEY_COMMIT = 2'd1;
  localparam logic [1:0] BC_MBIST = 2'd2;
  localparam logic [1:0] BC_FLUSH = 2'd3;

  // spine configuration word addresses
  localparam logic [4:0] CFG_DATA_KEY0 = 5'd0;
  localparam logic [4:0] CFG_TWEAK_KEY0 = 5'd4;
  localparam logic [4:0] CFG_REGION0_BASE = 5'd8;
  localparam logic [4:0] CFG_REGION0_LIMIT = 5'd9;
  localparam logic [4:0] CFG_CARVE_BASE = 5'd16;
  localparam logic [4:0] CFG_CONTROL = 5'd17;

  // mbist operations on the spine (bc_data[10:8])
  localparam logic [2:0] BIST_OP_IDLE = 3'd0;
  localparam logic [2:0] BIST_OP_ENTER = 3'd1;
  localparam logic [2:0] BIST_OP_WRITE = 3'd2;
  localparam logic [2:0] BIST_OP_READ = 3'd3;
  localparam logic [2:0] BIST_OP_EXIT = 3'd4;
  localparam logic [2:0] BIST_OP_CLEAR = 3'd5;

  // collection lane record kinds
  localparam logic [1:0] EVT_CORRECTED = 2'd0;
  localparam logic [1:0] EVT_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] EVT_CARVE_ACCESS = 2'd2;

endpackage
