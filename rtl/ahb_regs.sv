module ahb_regs
  import barbtail_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,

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

  // staged set, written in the data phase
  cfg_t staged;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      staged <= CFG_RESET;
    end else if (write_phase) begin
      case (address)
        ADDR_CTRL: begin
          staged.point_stream_en <= ahb_hwdata[0];
          staged.pair_en <= ahb_hwdata[1];
        end
        ADDR_FRAME_ROWS: staged.frame_rows <= ahb_hwdata[10:0];
        ADDR_CHAIN_ID: staged.chain_id <= ahb_hwdata[1:0];
        ADDR_DEPTH_NEAR: staged.depth_near <= ahb_hwdata[14:0];
        ADDR_DEPTH_FAR: staged.depth_far <= ahb_hwdata[14:0];
        ADDR_DEPTH_STEP: staged.depth_step <= ahb_hwdata[14:0];
        ADDR_SIN2_H: staged.sin2_h <= ahb_hwdata[15:0];
        ADDR_COS2_V: staged.cos2_v <= ahb_hwdata[15:0];
        ADDR_KU0: staged.ku0 <= ahb_hwdata;
        ADDR_KU_HSTEP: staged.ku_hstep <= ahb_hwdata;
        ADDR_KV0: staged.kv0 <= ahb_hwdata;
        ADDR_KV_HSTEP: staged.kv_hstep <= ahb_hwdata;
        ADDR_MATRIX + 10'd0: staged.m[0] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd1: staged.m[1] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd2: staged.m[2] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd3: staged.m[3] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd4: staged.m[4] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd5: staged.m[5] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd6: staged.m[6] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd7: staged.m[7] <= ahb_hwdata[15:0];
        ADDR_MATRIX + 10'd8: staged.m[8] <= ahb_hwdata[15:0];
        default: ;
      endcase
    end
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
