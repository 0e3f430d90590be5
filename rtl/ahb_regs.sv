module ahb_regs
  import barbtail_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_en,

  // only word accesses are defined, so the byte lanes and the size are not decoded
  // verilator lint_off UNUSEDSIGNAL
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  output cfg_t cfg_staged,
  output logic commit_request,
  input  logic commit_pending,
  input  status_t status
);

  // word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_FRAME_ROWS = 10'h004;
  localparam logic [9:0] ADDR_CHAIN_ID = 10'h005;
  localparam logic [9:0] ADDR_DEPTH_NEAR = 10'h006;
  localparam logic [9:0] ADDR_DEPTH_FAR = 10'h007;
  localparam logic [9:0] ADDR_DEPTH_STEP = 10'h008;
  localparam logic [9:0] ADDR_SIN2_H = 10'h009;
  localparam logic [9:0] ADDR_COS2_V = 10'h00A;
  localparam logic [9:0] ADDR_KU0 = 10'h00B;
  localparam logic [9:0] ADDR_KU_HSTEP = 10'h00C;
  localparam logic [9:0] ADDR_KV0 = 10'h00D;
  localparam logic [9:0] ADDR_KV_HSTEP = 10'h00E;
  localparam logic [9:0] ADDR_MATRIX = 10'h010;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h020;
  localparam logic [9:0] ADDR_LOST_LINKS = 10'h021;
  localparam logic [9:0] ADDR_DROPPED_POINTS = 10'h022;
  localparam logic [9:0] ADDR_EARLY_SOFS = 10'h023;

  localparam logic [31:0] ID_VALUE = 32'hBA7B0001;

  // no wait states and no errors, in reset too
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase
  logic take;
  logic write_phase;
  logic read_phase;
  logic [9:0] address;

  assign take = ahb_hsel && ahb_hready && ahb_htrans[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      address <= '0;
      commit_request <= 1'b0;
    end else begin
      write_phase <= take && ahb_hwrite;
      read_phase <= take && !ahb_hwrite;
      commit_request <= take && ahb_hwrite && (ahb_haddr[11:2] == ADDR_COMMIT);
      if (take) begin
        address <= ahb_haddr[11:2];
      end
    end
  end

  // Icarus selects no member of a parameter, so the reset values come through a net
  cfg_t reset_set;
  logic [1:0][15:0] angle_reset;
  logic [3:0][31:0] factor_reset;

  assign reset_set = CFG_RESET;
  assign angle_reset = {reset_set.cos2_v, reset_set.sin2_h};
  assign factor_reset = {reset_set.kv_hstep, reset_set.kv0, reset_set.ku_hstep, reset_set.ku0};

  // staged set, written in the data phase
  cfg_t staged;
  logic [1:0] staged_ctrl;
  logic [10:0] staged_frame_rows;
  logic [1:0] staged_chain_id;
  logic [14:0] staged_depth_near;
  logic [14:0] staged_depth_far;
  logic [14:0] staged_depth_step;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      staged_ctrl <= {reset_set.pair_en, reset_set.point_stream_en};
      staged_frame_rows <= reset_set.frame_rows;
      staged_chain_id <= reset_set.chain_id;
      staged_depth_near <= reset_set.depth_near;
      staged_depth_far <= reset_set.depth_far;
      staged_depth_step <= reset_set.depth_step;
    end else if (write_phase) begin
      case (address)
        ADDR_CTRL: staged_ctrl <= ahb_hwdata[1:0];
        ADDR_FRAME_ROWS: staged_frame_rows <= ahb_hwdata[10:0];
        ADDR_CHAIN_ID: staged_chain_id <= ahb_hwdata[1:0];
        ADDR_DEPTH_NEAR: staged_depth_near <= ahb_hwdata[14:0];
        ADDR_DEPTH_FAR: staged_depth_far <= ahb_hwdata[14:0];
        ADDR_DEPTH_STEP: staged_depth_step <= ahb_hwdata[14:0];
        default: ;
      endcase
    end
  end

  // words of 16 bits and more load through a clock gate each, indexed from their first address
  logic [1:0][15:0] staged_angle;
  logic [3:0][31:0] staged_factor;
  logic [8:0][15:0] staged_matrix;

  for (genvar k = 0; k < 2; k++) begin : g_angle
    logic word_write;
    logic word_clk;
    logic [15:0] word;

    assign word_write = write_phase && (address == ADDR_SIN2_H + 10'(k));

    clock_gate u_gate (
      .clk(hclk),
      .enable(word_write),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge hresetn) begin
      if (!hresetn) begin
        word <= angle_reset[k];
      end else begin
        word <= ahb_hwdata[15:0];
      end
    end

    assign staged_angle[k] = word;
  end

  for (genvar k = 0; k < 4; k++) begin : g_factor
    logic word_write;
    logic word_clk;
    logic [31:0] word;

    assign word_write = write_phase && (address == ADDR_KU0 + 10'(k));

    clock_gate u_gate (
      .clk(hclk),
      .enable(word_write),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge hresetn) begin
      if (!hresetn) begin
        word <= factor_reset[k];
      end else begin
        word <= ahb_hwdata;
      end
    end

    assign staged_factor[k] = word;
  end

  for (genvar k = 0; k < 9; k++) begin : g_matrix
    logic word_write;
    logic word_clk;
    logic [15:0] word;

    assign word_write = write_phase && (address == ADDR_MATRIX + 10'(k));

    clock_gate u_gate (
      .clk(hclk),
      .enable(word_write),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge hresetn) begin
      if (!hresetn) begin
        word <= reset_set.m[k];
      end else begin
        word <= ahb_hwdata[15:0];
      end
    end

    assign staged_matrix[k] = word;
  end

  always_comb begin
    staged.point_stream_en = staged_ctrl[0];
    staged.pair_en = staged_ctrl[1];
    staged.frame_rows = staged_frame_rows;
    staged.chain_id = staged_chain_id;
    staged.depth_near = staged_depth_near;
    staged.depth_far = staged_depth_far;
    staged.depth_step = staged_depth_step;
    staged.sin2_h = staged_angle[0];
    staged.cos2_v = staged_angle[1];
    staged.ku0 = staged_factor[0];
    staged.ku_hstep = staged_factor[1];
    staged.kv0 = staged_factor[2];
    staged.kv_hstep = staged_factor[3];
    staged.m = staged_matrix;
  end

  assign cfg_staged = staged;

  // sticky status flags, cleared by the fabric reset only
  logic labels_exhausted;
  logic early_sof;
  logic link_lost;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      labels_exhausted <= 1'b0;
      early_sof <= 1'b0;
      link_lost <= 1'b0;
    end else begin
      if (status.dropped_points != '0) begin
        labels_exhausted <= 1'b1;
      end
      if (status.early_sofs != '0) begin
        early_sof <= 1'b1;
      end
      if (status.lost_links != '0) begin
        link_lost <= 1'b1;
      end
    end
  end

  // read data phase
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (address)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {30'd0, staged.pair_en, staged.point_stream_en};
      ADDR_COMMIT: read_data = {31'd0, commit_pending};
      ADDR_STATUS: read_data = {28'd0, link_lost, early_sof, labels_exhausted, status.configured};
      ADDR_FRAME_ROWS: read_data = {21'd0, staged.frame_rows};
      ADDR_CHAIN_ID: read_data = {30'd0, staged.chain_id};
      ADDR_DEPTH_NEAR: read_data = {17'd0, staged.depth_near};
      ADDR_DEPTH_FAR: read_data = {17'd0, staged.depth_far};
      ADDR_DEPTH_STEP: read_data = {17'd0, staged.depth_step};
      ADDR_SIN2_H: read_data = {16'd0, staged.sin2_h};
      ADDR_COS2_V: read_data = {16'd0, staged.cos2_v};
      ADDR_KU0: read_data = staged.ku0;
      ADDR_KU_HSTEP: read_data = staged.ku_hstep;
      ADDR_KV0: read_data = staged.kv0;
      ADDR_KV_HSTEP: read_data = staged.kv_hstep;
      ADDR_FRAME_COUNT: read_data = {16'd0, status.frame_count};
      ADDR_LOST_LINKS: read_data = {16'd0, status.lost_links};
      ADDR_DROPPED_POINTS: read_data = {12'd0, status.dropped_points};
      ADDR_EARLY_SOFS: read_data = {16'd0, status.early_sofs};
      ADDR_MATRIX + 10'd0: read_data = {16'd0, staged.m[0]};
      ADDR_MATRIX + 10'd1: read_data = {16'd0, staged.m[1]};
      ADDR_MATRIX + 10'd2: read_data = {16'd0, staged.m[2]};
      ADDR_MATRIX + 10'd3: read_data = {16'd0, staged.m[3]};
      ADDR_MATRIX + 10'd4: read_data = {16'd0, staged.m[4]};
      ADDR_MATRIX + 10'd5: read_data = {16'd0, staged.m[5]};
      ADDR_MATRIX + 10'd6: read_data = {16'd0, staged.m[6]};
      ADDR_MATRIX + 10'd7: read_data = {16'd0, staged.m[7]};
      ADDR_MATRIX + 10'd8: read_data = {16'd0, staged.m[8]};
      default: read_data = '0;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_data : '0;

endmodule
