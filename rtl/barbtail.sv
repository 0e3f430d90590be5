module barbtail
  import barbtail_pkg::*;
#(
  parameter int NUM_MULTIPLIERS = 6
) (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic depth_valid,
  output logic depth_ready,
  input  logic [15:0] depth_data,
  input  logic depth_sof,

  input  logic west_bnd_valid,
  input  logic [23:0] west_bnd_data,
  output logic west_bnd_ready,
  input  logic west_res_valid,
  input  logic [31:0] west_res_data,
  output logic west_res_ready,

  output logic east_bnd_valid,
  output logic [23:0] east_bnd_data,
  input  logic east_bnd_ready,
  output logic east_res_valid,
  output logic [31:0] east_res_data,
  input  logic east_res_ready
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic fabric_rst_core_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_fabric_reset_core (
    .clk(clk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_core_n)
  );

  // the frame indices of the boundary link clear only while both resets are asserted
  logic index_rst_n;

  assign index_rst_n = core_rst_n | fabric_rst_core_n;

  // register file and configuration crossing
  cfg_t cfg_staged;
  logic commit_request;
  logic commit_pending;
  status_t status_fabric;
  cfg_t cfg_committed;
  logic cfg_valid;
  status_t status_core;

  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .cfg_staged(cfg_staged),
    .commit_request(commit_request),
    .commit_pending(commit_pending),
    .status(status_fabric)
  );

  config_cdc u_config_cdc (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .cfg_staged(cfg_staged),
    .commit_request(commit_request),
    .commit_pending(commit_pending),
    .status_fabric(status_fabric),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_core_n(fabric_rst_core_n),
    .cfg_committed(cfg_committed),
    .cfg_valid(cfg_valid),
    .status_core(status_core)
  );

  // front shadow, loaded at frame admission
  logic frame_start;
  cfg_t cfg_front;
  cfg_t cfg_admitted;

  always_comb begin
    cfg_admitted = cfg_committed;
    if (cfg_committed.frame_rows < 11'(MIN_ROWS)) begin
      cfg_admitted.frame_rows = 11'(MIN_ROWS);
    end else if (cfg_committed.frame_rows > 11'(MAX_ROWS)) begin
      cfg_admitted.frame_rows = 11'(MAX_ROWS);
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_front <= CFG_RESET;
    end else if (frame_start) begin
      cfg_front <= cfg_admitted;
    end
  end

  // integral image
  logic [1:0] bld_req;
  logic [1:0] bld_write;
  logic [1:0][8:0] bld_addr;
  logic [1:0][63:0] bld_wdata;
  logic [1:0] sch_req;
  logic [1:0] sch_grant;
  logic [1:0][8:0] sch_addr;
  logic [1:0][63:0] bank_rdata;
  logic [10:0] rows_written;
  logic [10:0] read_row;
  logic [5:0] frame_number;
  logic frame_left_classifier;
  logic [15:0] early_sofs;

  integral_builder u_integral_builder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_data(depth_data),
    .depth_sof(depth_sof),
    .cfg_valid(cfg_valid),
    .frame_rows_admitted(cfg_admitted.frame_rows),
    .frame_left_classifier(frame_left_classifier),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .early_sofs(early_sofs),
    .bld_req(bld_req),
    .bld_write(bld_write),
    .bld_addr(bld_addr),
    .bld_wdata(bld_wdata),
    .bank_rdata(bank_rdata),
    .rows_written(rows_written),
    .read_row(read_row)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    integral_bank u_integral_bank (
      .clk(clk),
      .rst_n(core_rst_n),
      .bld_req(bld_req[bank]),
      .bld_write(bld_write[bank]),
      .bld_addr(bld_addr[bank]),
      .bld_wdata(bld_wdata[bank]),
      .sch_req(sch_req[bank]),
      .sch_addr(sch_addr[bank]),
      .sch_grant(sch_grant[bank]),
      .rdata(bank_rdata[bank])
    );
  end

  // window reads
  logic win_valid;
  logic win_ready;
  win_point_t win_point;

  read_scheduler u_read_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_number(frame_number),
    .frame_rows(cfg_front.frame_rows),
    .depth_near(cfg_front.depth_near),
    .depth_far(cfg_front.depth_far),
    .rows_written(rows_written),
    .read_row(read_row),
    .sch_req(sch_req),
    .sch_addr(sch_addr),
    .sch_grant(sch_grant),
    .bank_rdata(bank_rdata),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_point(win_point)
  );

  // normals and classes
  logic cls_valid;
  logic cls_ready;
  cls_point_t cls_point;

  normal_datapath #(
    .NUM_MULTIPLIERS(NUM_MULTIPLIERS)
  ) u_normal_datapath (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg_front),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_point(win_point),
    .cls_valid(cls_valid),
    .cls_ready(cls_ready),
    .cls_point(cls_point)
  );

  // point stream fork: the grower and the point packer take each point together
  logic grow_ready;
  logic stream_ready;
  cfg_t cfg_back;
  logic stream_on;

  assign stream_on = cls_point.first ? cfg_front.point_stream_en : cfg_back.point_stream_en;
  assign cls_ready = grow_ready && (stream_ready || !stream_on);
  assign frame_left_classifier = cls_valid && cls_ready && cls_point.last;

  // back shadow, loaded when the grower takes the first point of a frame
  logic grow_frame_begin;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_back <= CFG_RESET;
    end else if (grow_frame_begin) begin
      cfg_back <= cfg_front;
    end
  end

  // regions
  stat_update_t stat_update;
  logic stat_update_valid;
  logic stat_update_ready;
  label_root_t merge_step;
  logic merge_valid;
  logic merge_ready;
  logic merge_done;
  logic tables_done;
  logic [5:0] grow_frame_number;
  logic [23:0] own_last_record;
  logic own_last_valid;
  logic own_last_ready;
  logic [23:0] own_first_record;
  logic [9:0] own_first_row;
  logic own_first_valid;
  logic own_first_ready;
  logic grow_frame_end;
  logic link_done;
  pkt_word_t labelmap_word;
  logic labelmap_valid;
  logic labelmap_ready;
  logic labelmap_done;
  logic [19:0] dropped_points;

  region_grower u_region_grower (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .depth_step(grow_frame_begin ? cfg_front.depth_step : cfg_back.depth_step),
    .pair_en(cfg_back.pair_en),
    .cls_valid(cls_valid && (stream_ready || !stream_on)),
    .cls_ready(grow_ready),
    .cls_point(cls_point),
    .frame_begin(grow_frame_begin),
    .frame_number(grow_frame_number),
    .frame_end(grow_frame_end),
    .link_done(link_done),
    .tables_done(tables_done),
    .stat_update_valid(stat_update_valid),
    .stat_update_ready(stat_update_ready),
    .stat_update(stat_update),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_step(merge_step),
    .merge_done(merge_done),
    .own_last_valid(own_last_valid),
    .own_last_ready(own_last_ready),
    .own_last_record(own_last_record),
    .own_first_valid(own_first_valid),
    .own_first_ready(own_first_ready),
    .own_first_record(own_first_record),
    .own_first_row(own_first_row),
    .labelmap_valid(labelmap_valid),
    .labelmap_ready(labelmap_ready),
    .labelmap_word(labelmap_word),
    .labelmap_done(labelmap_done),
    .dropped_points(dropped_points)
  );

  pkt_word_t table_word;
  logic table_valid;
  logic table_ready;
  logic [15:0] frame_count;

  region_stats u_region_stats (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_number(grow_frame_number),
    .stat_update_valid(stat_update_valid),
    .stat_update_ready(stat_update_ready),
    .stat_update(stat_update),
    .merge_valid(merge_valid),
    .merge_ready(merge_ready),
    .merge_step(merge_step),
    .merge_done(merge_done),
    .labelmap_done(labelmap_done),
    .table_valid(table_valid),
    .table_ready(table_ready),
    .table_word(table_word),
    .tables_done(tables_done),
    .frame_count(frame_count)
  );

  // chain ports
  pkt_word_t pair_word;
  logic pair_valid;
  logic pair_ready;
  logic [15:0] lost_links;

  chain_boundary u_chain_boundary (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .pair_en(grow_frame_begin ? cfg_front.pair_en : cfg_back.pair_en),
    .depth_step(cfg_back.depth_step),
    .next_depth_step(cfg_front.depth_step),
    .index_rst_n(index_rst_n),
    .sof_taken(depth_valid && depth_ready && depth_sof),
    .frame_begin(grow_frame_begin),
    .frame_number(grow_frame_number),
    .frame_end(grow_frame_end),
    .link_done(link_done),
    .west_bnd_valid(west_bnd_valid),
    .west_bnd_data(west_bnd_data),
    .west_bnd_ready(west_bnd_ready),
    .east_bnd_valid(east_bnd_valid),
    .east_bnd_data(east_bnd_data),
    .east_bnd_ready(east_bnd_ready),
    .own_last_valid(own_last_valid),
    .own_last_ready(own_last_ready),
    .own_last_record(own_last_record),
    .own_first_valid(own_first_valid),
    .own_first_ready(own_first_ready),
    .own_first_record(own_first_record),
    .own_first_row(own_first_row),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_word(pair_word),
    .lost_links(lost_links)
  );

  chain_result u_chain_result (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .chain_id_committed(cfg_committed.chain_id),
    .chain_id(cfg_back.chain_id),
    .point_valid(cls_valid && grow_ready && stream_on),
    .point_ready(stream_ready),
    .point(cls_point),
    .point_chain_id(cls_point.first ? cfg_front.chain_id : cfg_back.chain_id),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_word(pair_word),
    .labelmap_valid(labelmap_valid),
    .labelmap_ready(labelmap_ready),
    .labelmap_word(labelmap_word),
    .table_valid(table_valid),
    .table_ready(table_ready),
    .table_word(table_word),
    .west_res_valid(west_res_valid),
    .west_res_data(west_res_data),
    .west_res_ready(west_res_ready),
    .east_res_valid(east_res_valid),
    .east_res_data(east_res_data),
    .east_res_ready(east_res_ready)
  );

  // status back to the register file
  assign status_core.configured = cfg_valid;
  assign status_core.frame_count = frame_count;
  assign status_core.lost_links = lost_links;
  assign status_core.dropped_points = dropped_points;
  assign status_core.early_sofs = early_sofs;

endmodule
