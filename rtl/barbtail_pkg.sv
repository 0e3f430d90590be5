package barbtail_pkg;

  // strip geometry
  localparam int STRIP_COLUMNS = 262;
  localparam int HALO = 3;
  localparam int OWNED_COLUMNS = 256;
  localparam int MAX_ROWS = 1024;
  localparam int MIN_ROWS = 8;

  // integral ring
  localparam int RING_SLOTS = 5;
  localparam int WORDS_PER_ROW = 88;
  localparam int COUNT_BASE = 440;
  localparam int COUNT_WORDS_PER_ROW = 13;

  // labels and boundary link
  localparam int LABELS = 512;
  localparam int OWN_FIFO_DEPTH = 8;
  localparam int PAIRS_PER_PACKET = 16;

  // classes
  localparam logic [1:0] CLASS_INVALID = 2'd0;
  localparam logic [1:0] CLASS_HORIZONTAL = 2'd1;
  localparam logic [1:0] CLASS_VERTICAL = 2'd2;
  localparam logic [1:0] CLASS_INTERMEDIATE = 2'd3;

  // boundary record types
  localparam logic [1:0] BND_ROW = 2'd1;
  localparam logic [1:0] BND_FIRST_ROW = 2'd2;
  localparam logic [1:0] BND_RESTART = 2'd3;

  // result chain packet types
  localparam logic [2:0] PKT_REGION_TABLE = 3'd0;
  localparam logic [2:0] PKT_PAIRS = 3'd1;
  localparam logic [2:0] PKT_LABEL_MAP = 3'd2;
  localparam logic [2:0] PKT_RESTART = 3'd3;
  localparam logic [2:0] PKT_POINTS = 3'd4;
  localparam int MAX_PAYLOAD = 16;

  // configuration set, as committed over the register file
  typedef struct packed {
    logic point_stream_en;
    logic pair_en;
    logic [10:0] frame_rows;
    logic [1:0] chain_id;
    logic [14:0] depth_near;
    logic [14:0] depth_far;
    logic [14:0] depth_step;
    logic [15:0] sin2_h;
    logic [15:0] cos2_v;
    logic [31:0] ku0;
    logic [31:0] ku_hstep;
    logic [31:0] kv0;
    logic [31:0] kv_hstep;
    logic [8:0][15:0] m;
  } cfg_t;

  // positional, in field order
  localparam cfg_t CFG_RESET = {
    1'b0,
    1'b0,
    11'd1024,
    2'd0,
    15'd1500,
    15'd3000,
    15'd50,
    16'd6258,
    16'd6258,
    32'hFFBCEDCA,
    32'd16777,
    32'hFEF9DC00,
    32'd16777,
    {16'd16384, 16'd0, 16'd0, 16'd0, 16'd16384, 16'd0, 16'd0, 16'd0, 16'd16384}
  };

  // core counters, mirrored to the register file
  typedef struct packed {
    logic configured;
    logic [15:0] frame_count;
    logic [15:0] lost_links;
    logic [19:0] dropped_points;
    logic [15:0] early_sofs;
  } status_t;

  // point with its window corners, read stage to normal datapath
  // corner[4*k + j]: k over rows (y-r-1, y-1, y, y+r), j over columns (x-r-1, x-1, x, x+r)
  typedef struct packed {
    logic [5:0] frame;
    logic first;
    logic last;
    logic [9:0] y;
    logic [7:0] o;
    logic window;
    logic [14:0] depth;
    logic [1:0] r;
    logic [15:0][20:0] corner;
  } win_point_t;

  // classified point, classifier to region grower and point stream
  typedef struct packed {
    logic [5:0] frame;
    logic first;
    logic last;
    logic [9:0] y;
    logic [7:0] o;
    logic [1:0] cls;
    logic [14:0] depth;
    logic [15:0] height;
    logic [2:0][15:0] w;
  } cls_point_t;

  // statistics update, region grower to region statistics
  typedef struct packed {
    logic create;
    logic [8:0] label;
    logic [1:0] cls;
    logic [7:0] o;
    logic [9:0] y;
    logic [14:0] depth;
    logic [15:0] height;
  } stat_update_t;

  // frame-end merge step
  typedef struct packed {
    logic [8:0] label;
    logic [8:0] root;
  } label_root_t;

  // payload word offered to the result chain by a local source
  typedef struct packed {
    logic last;
    logic [5:0] frame;
    logic [14:0] index;
    logic [30:0] data;
  } pkt_word_t;

endpackage
