module barbtail_row (
  input  logic clk,
  input  logic hclk,
  input  logic [3:0] rst_n,
  input  logic [3:0] hresetn,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  input  logic [3:0] ahb_hsel,
  input  logic [47:0] ahb_haddr,
  input  logic [7:0] ahb_htrans,
  input  logic [3:0] ahb_hwrite,
  input  logic [11:0] ahb_hsize,
  input  logic [127:0] ahb_hwdata,
  input  logic [3:0] ahb_hready,
  output logic [127:0] ahb_hrdata,
  output logic [3:0] ahb_hreadyout,
  output logic [3:0] ahb_hresp,

  input  logic [3:0] depth_valid,
  output logic [3:0] depth_ready,
  input  logic [63:0] depth_data,
  input  logic [3:0] depth_sof,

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

  // chain links between neighbours, index i joins strip i-1 to strip i
  logic [4:0] bnd_valid;
  logic [4:0][23:0] bnd_data;
  logic [4:0] bnd_ready;
  logic [4:0] res_valid;
  logic [4:0][31:0] res_data;
  logic [4:0] res_ready;

  assign bnd_valid[0] = west_bnd_valid;
  assign bnd_data[0] = west_bnd_data;
  assign west_bnd_ready = bnd_ready[0];
  assign res_valid[0] = west_res_valid;
  assign res_data[0] = west_res_data;
  assign west_res_ready = res_ready[0];

  assign east_bnd_valid = bnd_valid[4];
  assign east_bnd_data = bnd_data[4];
  assign bnd_ready[4] = east_bnd_ready;
  assign east_res_valid = res_valid[4];
  assign east_res_data = res_data[4];
  assign res_ready[4] = east_res_ready;

  barbtail u_strip0 (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n[0]),
    .hresetn(hresetn[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .ahb_hsel(ahb_hsel[0]),
    .ahb_haddr(ahb_haddr[11:0]),
    .ahb_htrans(ahb_htrans[1:0]),
    .ahb_hwrite(ahb_hwrite[0]),
    .ahb_hsize(ahb_hsize[2:0]),
    .ahb_hwdata(ahb_hwdata[31:0]),
    .ahb_hready(ahb_hready[0]),
    .ahb_hrdata(ahb_hrdata[31:0]),
    .ahb_hreadyout(ahb_hreadyout[0]),
    .ahb_hresp(ahb_hresp[0]),
    .depth_valid(depth_valid[0]),
    .depth_ready(depth_ready[0]),
    .depth_data(depth_data[15:0]),
    .depth_sof(depth_sof[0]),
    .west_bnd_valid(bnd_valid[0]),
    .west_bnd_data(bnd_data[0]),
    .west_bnd_ready(bnd_ready[0]),
    .west_res_valid(res_valid[0]),
    .west_res_data(res_data[0]),
    .west_res_ready(res_ready[0]),
    .east_bnd_valid(bnd_valid[1]),
    .east_bnd_data(bnd_data[1]),
    .east_bnd_ready(bnd_ready[1]),
    .east_res_valid(res_valid[1]),
    .east_res_data(res_data[1]),
    .east_res_ready(res_ready[1])
  );

  barbtail u_strip1 (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n[1]),
    .hresetn(hresetn[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .ahb_hsel(ahb_hsel[1]),
    .ahb_haddr(ahb_haddr[23:12]),
    .ahb_htrans(ahb_htrans[3:2]),
    .ahb_hwrite(ahb_hwrite[1]),
    .ahb_hsize(ahb_hsize[5:3]),
    .ahb_hwdata(ahb_hwdata[63:32]),
    .ahb_hready(ahb_hready[1]),
    .ahb_hrdata(ahb_hrdata[63:32]),
    .ahb_hreadyout(ahb_hreadyout[1]),
    .ahb_hresp(ahb_hresp[1]),
    .depth_valid(depth_valid[1]),
    .depth_ready(depth_ready[1]),
    .depth_data(depth_data[31:16]),
    .depth_sof(depth_sof[1]),
    .west_bnd_valid(bnd_valid[1]),
    .west_bnd_data(bnd_data[1]),
    .west_bnd_ready(bnd_ready[1]),
    .west_res_valid(res_valid[1]),
    .west_res_data(res_data[1]),
    .west_res_ready(res_ready[1]),
    .east_bnd_valid(bnd_valid[2]),
    .east_bnd_data(bnd_data[2]),
    .east_bnd_ready(bnd_ready[2]),
    .east_res_valid(res_valid[2]),
    .east_res_data(res_data[2]),
    .east_res_ready(res_ready[2])
  );

  barbtail u_strip2 (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n[2]),
    .hresetn(hresetn[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .ahb_hsel(ahb_hsel[2]),
    .ahb_haddr(ahb_haddr[35:24]),
    .ahb_htrans(ahb_htrans[5:4]),
    .ahb_hwrite(ahb_hwrite[2]),
    .ahb_hsize(ahb_hsize[8:6]),
    .ahb_hwdata(ahb_hwdata[95:64]),
    .ahb_hready(ahb_hready[2]),
    .ahb_hrdata(ahb_hrdata[95:64]),
    .ahb_hreadyout(ahb_hreadyout[2]),
    .ahb_hresp(ahb_hresp[2]),
    .depth_valid(depth_valid[2]),
    .depth_ready(depth_ready[2]),
    .depth_data(depth_data[47:32]),
    .depth_sof(depth_sof[2]),
    .west_bnd_valid(bnd_valid[2]),
    .west_bnd_data(bnd_data[2]),
    .west_bnd_ready(bnd_ready[2]),
    .west_res_valid(res_valid[2]),
    .west_res_data(res_data[2]),
    .west_res_ready(res_ready[2]),
    .east_bnd_valid(bnd_valid[3]),
    .east_bnd_data(bnd_data[3]),
    .east_bnd_ready(bnd_ready[3]),
    .east_res_valid(res_valid[3]),
    .east_res_data(res_data[3]),
    .east_res_ready(res_ready[3])
  );

  barbtail u_strip3 (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n[3]),
    .hresetn(hresetn[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .ahb_hsel(ahb_hsel[3]),
    .ahb_haddr(ahb_haddr[47:36]),
    .ahb_htrans(ahb_htrans[7:6]),
    .ahb_hwrite(ahb_hwrite[3]),
    .ahb_hsize(ahb_hsize[11:9]),
    .ahb_hwdata(ahb_hwdata[127:96]),
    .ahb_hready(ahb_hready[3]),
    .ahb_hrdata(ahb_hrdata[127:96]),
    .ahb_hreadyout(ahb_hreadyout[3]),
    .ahb_hresp(ahb_hresp[3]),
    .depth_valid(depth_valid[3]),
    .depth_ready(depth_ready[3]),
    .depth_data(depth_data[63:48]),
    .depth_sof(depth_sof[3]),
    .west_bnd_valid(bnd_valid[3]),
    .west_bnd_data(bnd_data[3]),
    .west_bnd_ready(bnd_ready[3]),
    .west_res_valid(res_valid[3]),
    .west_res_data(res_data[3]),
    .west_res_ready(res_ready[3]),
    .east_bnd_valid(bnd_valid[4]),
    .east_bnd_data(bnd_data[4]),
    .east_bnd_ready(bnd_ready[4]),
    .east_res_valid(res_valid[4]),
    .east_res_data(res_data[4]),
    .east_res_ready(res_ready[4])
  );

endmodule
