// Aquamarine-OMU shared definitions

package omu_pkg;

  // map geometry
  localparam int MAP_BITS = 7;
  localparam int SLICES = 8;
  localparam int SUBTREES = 8;
  localparam int LEVELS = 4;
  localparam int TRAVERSERS = 4;

  // entries and groups
  localparam int ENTRY_BITS = 16;
  localparam int GROUP_BITS = 128;
  localparam int GROUP_INDEX_BITS = 10;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 256;
  localparam int BANK_ADDR_BITS = 8;
  localparam int BITMAP_WORDS = 32;
  localparam int BITMAP_BITS = 46;
  localparam int LOG_ODDS_BITS = 14;

  // link lanes
  localparam int LANE_BITS = 32;
  localparam int LANE_PAYLOAD_BITS = 30;
  localparam int LOCAL_VOXEL_BITS = 18;
  localparam int COUNT_BITS = 3;

  localparam logic [1:0] LANE_NONE = 2'd0;
  localparam logic [1:0] LANE_UPDATE = 2'd1;
  localparam logic [1:0] LANE_QUERY = 2'd2;
  localparam logic [1:0] LANE_MARKER = 2'd3;

  localparam logic [1:0] MARKER_FRAME_END = 2'd0;
  localparam logic [1:0] MARKER_CONFIG = 2'd1;
  localparam logic [1:0] MARKER_CONFIG_CLEAR = 2'd2;

  // ray packet kinds
  localparam logic [1:0] PACKET_RAY = 2'd0;
  localparam logic [1:0] PACKET_CONFIG = 2'd1;
  localparam logic [1:0] PACKET_FRAME_END = 2'd2;

  // link timing, in clk cycles
  localparam int LINK_LATENCY = 4;
  localparam int SLICE_QUERY_LATENCY = 12;
  localparam int SLICE_CREDITS = 24;

  // Update queue of each slice ahead of the crossbar output register. The queue keeps even and
  // odd entries in two banks, so its depth must be even, and it is built for 8 to 32 entries.
  localparam int SLICE_QUEUE_DEPTH = 16;
  localparam int QUEUE_ENTRY_BITS = 24;
  localparam int RSP_BITS = 16;

  // configuration after reset (log-odds in 1/256)
  localparam logic signed [13:0] DEFAULT_HIT = 14'sd218;
  localparam logic signed [13:0] DEFAULT_MISS = -14'sd102;
  localparam logic signed [13:0] DEFAULT_CLAMP_MAX = 14'sd896;
  localparam logic signed [13:0] DEFAULT_CLAMP_MIN = -14'sd512;

  // slice internals
  localparam int SLICE_PORTS = 5;
  localparam int ROOT_PORT = 4;
  localparam int QUARANTINE_CYCLES = 16;
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_QUERY = 2'd1;
  localparam logic [1:0] OWNER_CONTEXT = 2'd2;
  localparam logic [1:0] OWNER_PRUNE = 2'd3;
  localparam logic OP_DESCEND = 1'b0;
  localparam logic OP_REPLACE = 1'b1;
  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_SPLIT = 2'd1;
  localparam logic [1:0] RESULT_WRITE = 2'd2;

  // response store entries, one per admitted query
  localparam int QUERY_CREDITS = 16;

endpackage
