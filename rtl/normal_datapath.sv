module normal_datapath
  import barbtail_pkg::*;
#(
  parameter int NUM_MULTIPLIERS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  cfg_t cfg,

  input  logic win_valid,
  output logic win_ready,
  input  win_point_t win_point,

  output logic cls_valid,
  input  logic cls_ready,
  output cls_point_t cls_point
);

  localparam int PRODUCTS = 31;
  localparam int PHASES = (PRODUCTS + NUM_MULTIPLIERS - 1) / NUM_MULTIPLIERS;

  // operand sources of the multiplier pool
  localparam int SOURCE_RIGHT = 0;
  localparam int SOURCE_LEFT = 1;
  localparam int SOURCE_DOWN = 2;
  localparam int SOURCE_UP = 3;
  localparam int SOURCE_RIGHT_LEFT = 4;
  localparam int SOURCE_DOWN_UP = 5;
  localparam int SOURCE_DEPTH = 6;
  localparam int SOURCE_KU_LEFT = 7;
  localparam int SOURCE_KU_CENTER = 8;
  localparam int SOURCE_KU_RIGHT = 9;
  localparam int SOURCE_KV_UP = 10;
  localparam int SOURCE_KV_CENTER = 11;
  localparam int SOURCE_KV_DOWN = 12;
  localparam int SOURCE_THX = 13;
  localparam int SOURCE_THY = 14;
  localparam int SOURCE_THZ = 15;
  localparam int SOURCE_TVX = 16;
  localparam int SOURCE_TVY = 17;
  localparam int SOURCE_TVZ = 18;
  localparam int SOURCE_X = 19;
  localparam int SOURCE_Y = 20;
  localparam int SOURCE_Z = 21;
  localparam int SOURCE_N0 = 22;
  localparam int SOURCE_N1 = 23;
  localparam int SOURCE_N2 = 24;
  localparam int SOURCE_W0 = 25;
  localparam int SOURCE_W1 = 26;
  localparam int SOURCE_W2 = 27;
  localparam int SOURCE_NORM16 = 28;
  localparam int SOURCE_M00 = 29;
  localparam int SOURCE_M01 = 30;
  localparam int SOURCE_M02 = 31;
  localparam int SOURCE_M10 = 32;
  localparam int SOURCE_M11 = 33;
  localparam int SOURCE_M12 = 34;
  localparam int SOURCE_M20 = 35;
  localparam int SOURCE_M21 = 36;
  localparam int SOURCE_M22 = 37;
  localparam int SOURCE_SIN2_H = 38;
  localparam int SOURCE_COS2_V = 39;
  localparam int SOURCES = 40;

  // products, ordered so that neighbours share an operand
  localparam int PRODUCT_NX_PLUS = 0;
  localparam int PRODUCT_NY_MINUS = 1;
  localparam int PRODUCT_NZ_PLUS = 2;
  localparam int PRODUCT_NX_MINUS = 3;
  localparam int PRODUCT_NY_PLUS = 4;
  localparam int PRODUCT_NZ_MINUS = 5;
  localparam int PRODUCT_THY = 6;
  localparam int PRODUCT_POSITION_Y = 7;
  localparam int PRODUCT_POSITION_X = 8;
  localparam int PRODUCT_TVX = 9;
  localparam int PRODUCT_THX_RIGHT = 10;
  localparam int PRODUCT_THX_LEFT = 11;
  localparam int PRODUCT_TVY_DOWN = 12;
  localparam int PRODUCT_TVY_UP = 13;
  localparam int PRODUCT_HEIGHT_X = 14;
  localparam int PRODUCT_ROTATE_10 = 15;
  localparam int PRODUCT_ROTATE_00 = 16;
  localparam int PRODUCT_ROTATE_20 = 17;
  localparam int PRODUCT_ROTATE_21 = 18;
  localparam int PRODUCT_ROTATE_01 = 19;
  localparam int PRODUCT_ROTATE_11 = 20;
  localparam int PRODUCT_HEIGHT_Y = 21;
  localparam int PRODUCT_HEIGHT_Z = 22;
  localparam int PRODUCT_ROTATE_12 = 23;
  localparam int PRODUCT_ROTATE_02 = 24;
  localparam int PRODUCT_ROTATE_22 = 25;
  localparam int PRODUCT_SQUARE_0 = 26;
  localparam int PRODUCT_SQUARE_1 = 27;
  localparam int PRODUCT_SQUARE_2 = 28;
  localparam int PRODUCT_THRESHOLD_H = 29;
  localparam int PRODUCT_THRESHOLD_V = 30;

  localparam int SOURCE_BITS = 6;

  // operand sources of each product, multiplicand first
  function automatic int operand_source(int product, bit second);
    case (product)
      PRODUCT_NX_PLUS: return second ? SOURCE_TVZ : SOURCE_THY;
      PRODUCT_NY_MINUS: return second ? SOURCE_TVZ : SOURCE_THX;
      PRODUCT_NZ_PLUS: return second ? SOURCE_TVY : SOURCE_THX;
      PRODUCT_NX_MINUS: return second ? SOURCE_TVY : SOURCE_THZ;
      PRODUCT_NY_PLUS: return second ? SOURCE_TVX : SOURCE_THZ;
      PRODUCT_NZ_MINUS: return second ? SOURCE_TVX : SOURCE_THY;
      PRODUCT_THY: return second ? SOURCE_RIGHT_LEFT : SOURCE_KV_CENTER;
      PRODUCT_POSITION_Y: return second ? SOURCE_DEPTH : SOURCE_KV_CENTER;
      PRODUCT_POSITION_X: return second ? SOURCE_DEPTH : SOURCE_KU_CENTER;
      PRODUCT_TVX: return second ? SOURCE_DOWN_UP : SOURCE_KU_CENTER;
      PRODUCT_THX_RIGHT: return second ? SOURCE_RIGHT : SOURCE_KU_RIGHT;
      PRODUCT_THX_LEFT: return second ? SOURCE_LEFT : SOURCE_KU_LEFT;
      PRODUCT_TVY_DOWN: return second ? SOURCE_DOWN : SOURCE_KV_DOWN;
      PRODUCT_TVY_UP: return second ? SOURCE_UP : SOURCE_KV_UP;
      PRODUCT_HEIGHT_X: return second ? SOURCE_M10 : SOURCE_X;
      PRODUCT_ROTATE_10: return second ? SOURCE_M10 : SOURCE_N0;
      PRODUCT_ROTATE_00: return second ? SOURCE_M00 : SOURCE_N0;
      PRODUCT_ROTATE_20: return second ? SOURCE_M20 : SOURCE_N0;
      PRODUCT_ROTATE_21: return second ? SOURCE_M21 : SOURCE_N1;
      PRODUCT_ROTATE_01: return second ? SOURCE_M01 : SOURCE_N1;
      PRODUCT_ROTATE_11: return second ? SOURCE_M11 : SOURCE_N1;
      PRODUCT_HEIGHT_Y: return second ? SOURCE_M11 : SOURCE_Y;
      PRODUCT_HEIGHT_Z: return second ? SOURCE_M12 : SOURCE_Z;
      PRODUCT_ROTATE_12: return second ? SOURCE_M12 : SOURCE_N2;
      PRODUCT_ROTATE_02: return second ? SOURCE_M02 : SOURCE_N2;
      PRODUCT_ROTATE_22: return second ? SOURCE_M22 : SOURCE_N2;
      PRODUCT_SQUARE_0: return SOURCE_W0;
      PRODUCT_SQUARE_1: return SOURCE_W1;
      PRODUCT_SQUARE_2: return SOURCE_W2;
      PRODUCT_THRESHOLD_H: return second ? SOURCE_SIN2_H : SOURCE_NORM16;
      default: return second ? SOURCE_COS2_V : SOURCE_NORM16;
    endcase
  endfunction

  function automatic logic [SOURCE_BITS*PRODUCTS-1:0] operand_table(bit second);
    logic [SOURCE_BITS*PRODUCTS-1:0] result;
    for (int p = 0; p < PRODUCTS; p++) begin
      result[SOURCE_BITS*p +: SOURCE_BITS] = SOURCE_BITS'(operand_source(p, second));
    end
    return result;
  endfunction

  // load edges, in clk cycles after the edge that loads the level 1 operands
  // products of a level land up to PHASES + 2 edges after its operands load, so its
  // sum stage loads one edge later, just before the next point's first product lands
  localparam int EDGE_BOXES = -2;
  localparam int EDGE_SHIFT = -1;
  localparam int EDGE_LEVEL1 = 0;
  localparam int EDGE_TANGENT_SUM = EDGE_LEVEL1 + PHASES + 3;
  localparam int EDGE_TANGENT_SHIFT = EDGE_TANGENT_SUM + 1;
  localparam int EDGE_LEVEL2 = EDGE_TANGENT_SUM + 2;
  localparam int EDGE_CROSS_SUM = EDGE_LEVEL2 + PHASES + 3;
  localparam int EDGE_CROSS_SHIFT = EDGE_CROSS_SUM + 1;
  localparam int EDGE_LEVEL3 = EDGE_CROSS_SUM + 2;
  localparam int EDGE_ROTATION_SUM = EDGE_LEVEL3 + PHASES + 3;
  localparam int EDGE_ROTATION_ROUND = EDGE_ROTATION_SUM + 1;
  localparam int EDGE_LEVEL4 = EDGE_ROTATION_SUM + 2;
  localparam int EDGE_LEVEL5 = EDGE_LEVEL4 + PHASES + 3;
  localparam int EDGE_OUT = EDGE_LEVEL5 + PHASES + 3;

  // phase of the cycle that ends at a load edge
  function automatic int phase_of(int load_edge);
    return ((load_edge - 1) % PHASES + PHASES) % PHASES;
  endfunction

  // boundary hops from a producer to a consumer
  function automatic int hops_between(int producer, int consumer);
    return (consumer + PHASES - 1) / PHASES - 1 - producer / PHASES;
  endfunction

  // side-band hop read at a load edge
  function automatic int side_tap(int load_edge);
    return (load_edge + PHASES - 1) / PHASES - 1;
  endfunction

  localparam int SIDE_HOPS = side_tap(EDGE_OUT) + 1;
  localparam int PHASE_BOXES = phase_of(EDGE_BOXES);
  localparam int PHASE_TANGENT_SUM = phase_of(EDGE_TANGENT_SUM);
  localparam int PHASE_TANGENT_SHIFT = phase_of(EDGE_TANGENT_SHIFT);
  localparam int PHASE_LEVEL2 = phase_of(EDGE_LEVEL2);
  localparam int PHASE_CROSS_SUM = phase_of(EDGE_CROSS_SUM);
  localparam int PHASE_CROSS_SHIFT = phase_of(EDGE_CROSS_SHIFT);
  localparam int PHASE_LEVEL3 = phase_of(EDGE_LEVEL3);
  localparam int PHASE_SHIFT = phase_of(EDGE_SHIFT);
  localparam int PHASE_LEVEL1 = phase_of(EDGE_LEVEL1);
  localparam int PHASE_OUT = phase_of(EDGE_OUT);

  // box sums mod 2^21
  function automatic logic [20:0] box(logic [20:0] far_corner, logic [20:0] row_corner,
                                      logic [20:0] column_corner, logic [20:0] near_corner);
    return far_corner - row_corner - column_corner + near_corner;
  endfunction

  function automatic logic box_fits(logic [20:0] value, int shift);
    logic [21:0] scaled;
    scaled = {value, 1'b0} >> shift;
    if (shift == 0) begin
      return scaled[21:17] == '0;
    end
    return scaled[21:17] == '0 && scaled[16:0] != '1;
  endfunction

  function automatic logic [2:0] common_shift(logic [3:0][20:0] sums);
    logic [2:0] shift;
    shift = 3'd6;
    for (int s = 5; s >= 0; s--) begin
      if (box_fits(sums[0], s) && box_fits(sums[1], s) && box_fits(sums[2], s) && box_fits(sums[3], s)) begin
        shift = 3'(s);
      end
    end
    return shift;
  endfunction

  function automatic logic [15:0] round_box(logic [20:0] value, logic [2:0] shift);
    logic [21:0] scaled;
    scaled = ({value, 1'b0} >> shift) + 22'(shift != 3'd0);
    return 16'(scaled >> 1);
  endfunction

  // back-projection factor to Q2.14 in 17 bits
  function automatic logic [16:0] scale_factor(logic [31:0] value);
    logic [32:0] biased;
    logic [22:0] rounded;
    biased = {value[31], value} + (value[31] ? 33'd511 : 33'd512);
    rounded = 23'(signed'(biased) >>> 10);
    if (!rounded[22] && rounded[21:16] != '0) begin
      return 17'h0FFFF;
    end
    if (rounded[22] && rounded[21:16] != '1) begin
      return 17'h10000;
    end
    return rounded[16:0];
  endfunction

  // block floating point to 16 bits
  // the doubled value keeps the rounding bit through the shift, also for a shift of 0
  function automatic logic fits16(logic [33:0] value, int shift);
    logic [35:0] doubled;
    logic [35:0] scaled;
    logic exact;
    logic increment;
    doubled = {value[33], value, 1'b0};
    scaled = 36'(signed'(doubled) >>> shift);
    exact = (doubled & ~('1 << shift)) == '0;
    increment = shift != 0 && !(value[33] && exact);
    if (!value[33]) begin
      return scaled[35:16] == '0 && !(increment && scaled[15:0] == '1);
    end
    return scaled[35:16] == '1 || (increment && scaled[35:17] == '1 && scaled[16:0] == 17'h0FFFF);
  endfunction

  function automatic logic [4:0] block_shift(logic [2:0][33:0] values);
    logic [4:0] shift;
    shift = 5'd19;
    for (int s = 18; s >= 0; s--) begin
      if (fits16(values[0], s) && fits16(values[1], s) && fits16(values[2], s)) begin
        shift = 5'(s);
      end
    end
    return shift;
  endfunction

  function automatic logic [15:0] round16(logic [33:0] value, logic [4:0] shift);
    logic [35:0] doubled;
    logic [35:0] scaled;
    logic exact;
    logic increment;
    doubled = {value[33], value, 1'b0};
    exact = (doubled & ~('1 << shift)) == '0;
    increment = shift != 5'd0 && !(value[33] && exact);
    scaled = 36'(signed'(doubled) >>> shift) + 36'(increment);
    return 16'(scaled >> 1);
  endfunction

  function automatic logic [33:0] widen(logic [31:0] value);
    return {{2{value[31]}}, value};
  endfunction

  typedef struct packed {
    logic [5:0] frame;
    logic first;
    logic last;
    logic [9:0] y;
    logic [7:0] o;
    logic window;
  } side_t;

  // window phase and stall
  logic [2:0] phase;
  logic run;
  logic [PHASES-1:0] phase_now;
  logic [PHASES-1:0] phase_load;
  logic [PHASES-1:0] phase_clk;
  logic boundary_clk;
  logic [SIDE_HOPS-1:0] side_valid;
  side_t side [SIDE_HOPS];
  logic [SIDE_HOPS-1:0][14:0] side_depth;

  // idle window
  // The stages load on every phase whether or not a point is in them. Their gates close once no point has been
  // offered for twice the depth of the pipeline, by which time every valid has left, and open again in the cycle
  // that a point is offered. The phase count keeps running, so a point is taken in the same cycle as before.
  localparam int DRAIN_CYCLES = 2 * (EDGE_OUT + 2 * PHASES);
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
  logic [DRAIN_BITS-1:0] drain;
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (win_valid) begin
      drain <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (run && drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign active = win_valid || drain != '0;

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    assign phase_now[p] = phase == 3'(p);
    assign phase_load[p] = run && phase_now[p] && active;

    clock_gate u_phase_gate (
      .clk(clk),
      .enable(phase_load[p]),
      .test_enable(scan_en),
      .gated_clk(phase_clk[p])
    );
  end

  assign boundary_clk = phase_clk[PHASE_LEVEL1];

  // the pipeline holds as one while the output point waits
  // the stall reads registers only, so cls_ready never reaches a clock-gate enable
  assign run = !(phase_now[PHASE_OUT] && cls_valid && side_valid[SIDE_HOPS-1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (run) begin
      phase <= phase == 3'(PHASES - 1) ? '0 : phase + 3'd1;
    end
  end

  assign win_ready = run && phase_now[PHASE_BOXES];

  // box sums and half-window offsets
  logic [3:0][3:0][20:0] corner;
  logic box_valid;
  side_t box_side;
  logic [14:0] box_depth;
  logic [3:0][20:0] box_sum;
  logic [31:0] ku_offset;
  logic [31:0] kv_offset;

  assign corner = win_point.corner;

  always_ff @(posedge phase_clk[PHASE_BOXES] or negedge rst_n) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
    end else begin
      box_valid <= win_valid;
    end
  end

  always_ff @(posedge phase_clk[PHASE_BOXES]) begin
    box_side.frame <= win_point.frame;
    box_side.first <= win_point.first;
    box_side.last <= win_point.last;
    box_side.y <= win_point.y;
    box_side.o <= win_point.o;
    box_side.window <= win_point.window;
    box_depth <= win_point.depth;
    box_sum[0] <= box(corner[3][1], corner[3][0], corner[0][1], corner[0][0]);
    box_sum[1] <= box(corner[3][3], corner[3][2], corner[0][3], corner[0][2]);
    box_sum[2] <= box(corner[1][3], corner[1][0], corner[0][3], corner[0][0]);
    box_sum[3] <= box(corner[3][3], corner[3][0], corner[2][3], corner[2][0]);
    case (win_point.r)
      2'd1: begin
        ku_offset <= cfg.ku_hstep << 1;
        kv_offset <= cfg.kv_hstep << 1;
      end
      2'd2: begin
        ku_offset <= (cfg.ku_hstep << 1) + cfg.ku_hstep;
        kv_offset <= (cfg.kv_hstep << 1) + cfg.kv_hstep;
      end
      default: begin
        ku_offset <= cfg.ku_hstep << 2;
        kv_offset <= cfg.kv_hstep << 2;
      end
    endcase
  end

  // factors at the point are stepped along the raster, which relies on every
  // owned point of every row arriving in order
  logic step_load;
  logic step_clk;
  logic [31:0] ku_center;
  logic [31:0] kv_center;

  assign step_load = win_valid && win_ready;

  clock_gate u_step_gate (
    .clk(clk),
    .enable(step_load),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (win_point.o == '0) begin
      ku_center <= cfg.ku0 + (cfg.ku_hstep << 2) + (cfg.ku_hstep << 1);
    end else begin
      ku_center <= ku_center + (cfg.ku_hstep << 1);
    end
    if (win_point.o == '0 && win_point.y == '0) begin
      kv_center <= cfg.kv0;
    end else if (win_point.o == '0) begin
      kv_center <= kv_center + (cfg.kv_hstep << 1);
    end
  end

  // common shift and window-edge factors
  logic [2:0] shift_amount;
  logic [31:0] ku_left;
  logic [31:0] ku_right;
  logic [31:0] kv_up;
  logic [31:0] kv_down;

  always_ff @(posedge phase_clk[PHASE_SHIFT]) begin
    shift_amount <= common_shift(box_sum);
    ku_left <= ku_center - ku_offset;
    ku_right <= ku_center + ku_offset;
    kv_up <= kv_center - kv_offset;
    kv_down <= kv_center + kv_offset;
  end

  // level 1 operands
  // box_sum holds for a whole window, so the rounding reads it two edges after it loads
  logic [3:0][15:0] level1_sum;
  logic [16:0] level1_right_left;
  logic [16:0] level1_down_up;
  logic [16:0] level1_ku_left;
  logic [16:0] level1_ku_center;
  logic [16:0] level1_ku_right;
  logic [16:0] level1_kv_up;
  logic [16:0] level1_kv_center;
  logic [16:0] level1_kv_down;
  logic [3:0][15:0] rounded_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rounded_sum[i] = round_box(box_sum[i], shift_amount);
    end
  end

  always_ff @(posedge phase_clk[PHASE_LEVEL1]) begin
    level1_sum <= rounded_sum;
    level1_right_left <= {1'b0, rounded_sum[1]} - {1'b0, rounded_sum[0]};
    level1_down_up <= {1'b0, rounded_sum[3]} - {1'b0, rounded_sum[2]};
    level1_ku_left <= scale_factor(ku_left);
    level1_ku_center <= scale_factor(ku_center);
    level1_ku_right <= scale_factor(ku_right);
    level1_kv_up <= scale_factor(kv_up);
    level1_kv_center <= scale_factor(kv_center);
    level1_kv_down <= scale_factor(kv_down);
  end

  // side band: point fields and valid, one hop per window
  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else begin
      side_valid <= {side_valid[SIDE_HOPS-2:0], box_valid};
    end
  end

  always_ff @(posedge boundary_clk) begin
    side[0] <= box_side;
    side_depth[0] <= box_depth;
    for (int i = 1; i < SIDE_HOPS; i++) begin
      side[i] <= side[i-1];
      side_depth[i] <= side_depth[i-1];
    end
  end

  side_t side_out;

  assign side_out = side[SIDE_HOPS-1];

  // multiplier pool
  logic [PRODUCTS-1:0][33:0] products;
  logic [SOURCES-1:0][16:0] sources;
  logic [2:0][15:0] level2_tangent_h;
  logic [2:0][15:0] level2_tangent_v;
  logic [2:0][15:0] level3_normal;
  logic [15:0] position_x;
  logic [15:0] position_y;
  logic [14:0] position_z;
  logic [2:0][15:0] rotated;
  logic [15:0] norm16;

  assign sources[SOURCE_RIGHT] = {1'b0, level1_sum[1]};
  assign sources[SOURCE_LEFT] = {1'b0, level1_sum[0]};
  assign sources[SOURCE_DOWN] = {1'b0, level1_sum[3]};
  assign sources[SOURCE_UP] = {1'b0, level1_sum[2]};
  assign sources[SOURCE_RIGHT_LEFT] = level1_right_left;
  assign sources[SOURCE_DOWN_UP] = level1_down_up;
  assign sources[SOURCE_DEPTH] = {2'b0, side_depth[0]};
  assign sources[SOURCE_KU_LEFT] = level1_ku_left;
  assign sources[SOURCE_KU_CENTER] = level1_ku_center;
  assign sources[SOURCE_KU_RIGHT] = level1_ku_right;
  assign sources[SOURCE_KV_UP] = level1_kv_up;
  assign sources[SOURCE_KV_CENTER] = level1_kv_center;
  assign sources[SOURCE_KV_DOWN] = level1_kv_down;
  assign sources[SOURCE_THX] = {level2_tangent_h[0][15], level2_tangent_h[0]};
  assign sources[SOURCE_THY] = {level2_tangent_h[1][15], level2_tangent_h[1]};
  assign sources[SOURCE_THZ] = {level2_tangent_h[2][15], level2_tangent_h[2]};
  assign sources[SOURCE_TVX] = {level2_tangent_v[0][15], level2_tangent_v[0]};
  assign sources[SOURCE_TVY] = {level2_tangent_v[1][15], level2_tangent_v[1]};
  assign sources[SOURCE_TVZ] = {level2_tangent_v[2][15], level2_tangent_v[2]};
  assign sources[SOURCE_X] = {position_x[15], position_x};
  assign sources[SOURCE_Y] = {position_y[15], position_y};
  assign sources[SOURCE_Z] = {2'b0, position_z};
  assign sources[SOURCE_N0] = {level3_normal[0][15], level3_normal[0]};
  assign sources[SOURCE_N1] = {level3_normal[1][15], level3_normal[1]};
  assign sources[SOURCE_N2] = {level3_normal[2][15], level3_normal[2]};
  assign sources[SOURCE_W0] = {rotated[0][15], rotated[0]};
  assign sources[SOURCE_W1] = {rotated[1][15], rotated[1]};
  assign sources[SOURCE_W2] = {rotated[2][15], rotated[2]};
  assign sources[SOURCE_NORM16] = {1'b0, norm16};
  assign sources[SOURCE_SIN2_H] = {1'b0, cfg.sin2_h};
  assign sources[SOURCE_COS2_V] = {1'b0, cfg.cos2_v};

  // frame matrix entries, row-major from m[0] = M00
  for (genvar i = 0; i < 9; i++) begin : g_matrix
    assign sources[SOURCE_M00 + i] = {cfg.m[i][15], cfg.m[i]};
  end

  multiplier_pool #(
    .NUM_MULTIPLIERS(NUM_MULTIPLIERS),
    .PRODUCTS(PRODUCTS),
    .SOURCES(SOURCES),
    .SOURCE_BITS(SOURCE_BITS),
    .PHASES(PHASES),
    .OPERAND_A(operand_table(1'b0)),
    .OPERAND_B(operand_table(1'b1))
  ) u_multiplier_pool (
    .clk(clk),
    .scan_en(scan_en),
    .run(run && active),
    .phase_now(phase_now),
    .phase_clk(phase_clk),
    .sources(sources),
    .products(products)
  );

  // tangents
  logic [16:0] tangent_right_left;
  logic [16:0] tangent_down_up;
  logic [2:0][33:0] tangent_sum_h;
  logic [2:0][33:0] tangent_sum_v;
  logic [4:0] tangent_shift_h;
  logic [4:0] tangent_shift_v;

  window_delay #(
    .WIDTH(34),
    .DEPTH(hops_between(EDGE_LEVEL1, EDGE_TANGENT_SUM))
  ) u_difference_delay (
    .clk(boundary_clk),
    .d({level1_right_left, level1_down_up}),
    .q({tangent_right_left, tangent_down_up})
  );

  always_ff @(posedge phase_clk[PHASE_TANGENT_SUM]) begin
    tangent_sum_h[0] <= products[PRODUCT_THX_RIGHT] - products[PRODUCT_THX_LEFT];
    tangent_sum_h[1] <= products[PRODUCT_THY];
    tangent_sum_h[2] <= 34'(signed'(tangent_right_left)) << 14;
    tangent_sum_v[0] <= products[PRODUCT_TVX];
    tangent_sum_v[1] <= products[PRODUCT_TVY_DOWN] - products[PRODUCT_TVY_UP];
    tangent_sum_v[2] <= 34'(signed'(tangent_down_up)) << 14;
  end

  always_ff @(posedge phase_clk[PHASE_TANGENT_SHIFT]) begin
    tangent_shift_h <= block_shift(tangent_sum_h);
    tangent_shift_v <= block_shift(tangent_sum_v);
  end

  // the sums hold for a whole window, so the rounding reads them two edges later
  always_ff @(posedge phase_clk[PHASE_LEVEL2]) begin
    for (int i = 0; i < 3; i++) begin
      level2_tangent_h[i] <= round16(tangent_sum_h[i], tangent_shift_h);
      level2_tangent_v[i] <= round16(tangent_sum_v[i], tangent_shift_v);
    end
  end

  // cross product
  logic [2:0][33:0] cross_sum;
  logic [4:0] cross_shift;
  logic normal_zero;
  logic normal_zero_delayed;

  always_ff @(posedge phase_clk[PHASE_CROSS_SUM]) begin
    cross_sum[0] <= widen(products[PRODUCT_NX_PLUS][31:0]) - widen(products[PRODUCT_NX_MINUS][31:0]);
    cross_sum[1] <= widen(products[PRODUCT_NY_PLUS][31:0]) - widen(products[PRODUCT_NY_MINUS][31:0]);
    cross_sum[2] <= widen(products[PRODUCT_NZ_PLUS][31:0]) - widen(products[PRODUCT_NZ_MINUS][31:0]);
  end

  always_ff @(posedge phase_clk[PHASE_CROSS_SHIFT]) begin
    cross_shift <= block_shift(cross_sum);
  end

  always_ff @(posedge phase_clk[PHASE_LEVEL3]) begin
    for (int i = 0; i < 3; i++) begin
      level3_normal[i] <= round16(cross_sum[i], cross_shift);
    end
    normal_zero <= cross_sum == '0;
  end

  window_delay #(
    .WIDTH(1),
    .DEPTH(hops_between(EDGE_LEVEL3, EDGE_OUT))
  ) u_normal_zero_delay (
    .clk(boundary_clk),
    .d(normal_zero),
    .q(normal_zero_delayed)
  );

  // rotation, classification and height
  logic out_load;
  logic out_clk;
  logic [1:0] class_out;
  logic [15:0] height_out;
  logic [2:0][15:0] w_out;
  logic [2:0][2:0][31:0] rotation_products;

  assign out_load = phase_load[PHASE_OUT] && side_valid[SIDE_HOPS-1];

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  assign rotation_products[0][0] = products[PRODUCT_ROTATE_00][31:0];
  assign rotation_products[0][1] = products[PRODUCT_ROTATE_01][31:0];
  assign rotation_products[0][2] = products[PRODUCT_ROTATE_02][31:0];
  assign rotation_products[1][0] = products[PRODUCT_ROTATE_10][31:0];
  assign rotation_products[1][1] = products[PRODUCT_ROTATE_11][31:0];
  assign rotation_products[1][2] = products[PRODUCT_ROTATE_12][31:0];
  assign rotation_products[2][0] = products[PRODUCT_ROTATE_20][31:0];
  assign rotation_products[2][1] = products[PRODUCT_ROTATE_21][31:0];
  assign rotation_products[2][2] = products[PRODUCT_ROTATE_22][31:0];

  plane_classifier #(
    .HEIGHT_HOPS(hops_between(EDGE_LEVEL3, EDGE_OUT)),
    .ROTATED_HOPS(hops_between(EDGE_LEVEL4, EDGE_OUT)),
    .SQUARE_HOPS(hops_between(EDGE_LEVEL5, EDGE_OUT))
  ) u_plane_classifier (
    .rst_n(rst_n),
    .position_clk(phase_clk[phase_of(EDGE_TANGENT_SUM)]),
    .height_operand_clk(phase_clk[phase_of(EDGE_LEVEL2)]),
    .height_sum_clk(phase_clk[phase_of(EDGE_CROSS_SUM)]),
    .height_round_clk(phase_clk[phase_of(EDGE_CROSS_SHIFT)]),
    .height_clk(phase_clk[phase_of(EDGE_LEVEL3)]),
    .rotation_sum_clk(phase_clk[phase_of(EDGE_ROTATION_SUM)]),
    .rotation_round_clk(phase_clk[phase_of(EDGE_ROTATION_ROUND)]),
    .rotated_clk(phase_clk[phase_of(EDGE_LEVEL4)]),
    .square_clk(phase_clk[phase_of(EDGE_LEVEL5)]),
    .boundary_clk(boundary_clk),
    .out_clk(out_clk),
    .depth(side_depth[side_tap(EDGE_LEVEL2)]),
    .position_products({products[PRODUCT_POSITION_Y][31:0], products[PRODUCT_POSITION_X][31:0]}),
    .height_products({products[PRODUCT_HEIGHT_Z][31:0], products[PRODUCT_HEIGHT_Y][31:0],
                      products[PRODUCT_HEIGHT_X][31:0]}),
    .rotation_products(rotation_products),
    .square_products({products[PRODUCT_SQUARE_2][30:0], products[PRODUCT_SQUARE_1][30:0],
                      products[PRODUCT_SQUARE_0][30:0]}),
    .threshold_products({products[PRODUCT_THRESHOLD_V][31:0], products[PRODUCT_THRESHOLD_H][31:0]}),
    .normal_valid(side_out.window && !normal_zero_delayed),
    .position_x(position_x),
    .position_y(position_y),
    .position_z(position_z),
    .rotated(rotated),
    .norm16(norm16),
    .cls(class_out),
    .height(height_out),
    .w(w_out)
  );

  // output register
  struct packed {
    logic [5:0] frame;
    logic first;
    logic last;
    logic [9:0] y;
    logic [7:0] o;
    logic [14:0] depth;
  } out_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_valid <= 1'b0;
    end else if (out_load) begin
      cls_valid <= 1'b1;
    end else if (cls_ready) begin
      cls_valid <= 1'b0;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_side.frame <= '0;
      out_side.first <= 1'b0;
      out_side.last <= 1'b0;
      out_side.y <= '0;
      out_side.o <= '0;
    end else begin
      out_side.frame <= side_out.frame;
      out_side.first <= side_out.first;
      out_side.last <= side_out.last;
      out_side.y <= side_out.y;
      out_side.o <= side_out.o;
    end
  end

  always_ff @(posedge out_clk) begin
    out_side.depth <= side_depth[SIDE_HOPS-1];
  end

  // fields in the order of cls_point_t
  assign cls_point = {
    out_side.frame,
    out_side.first,
    out_side.last,
    out_side.y,
    out_side.o,
    class_out,
    out_side.depth,
    height_out,
    w_out
  };

endmodule
