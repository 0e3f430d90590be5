`timescale 1ns/1ps

module four_state_tb;

  localparam int COLUMNS = 262;
  localparam int ROWS = 8;
  localparam int WAIT_LIMIT = 50000;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_ROWS = 12'h010;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h080;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #4.255 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // inputs, every one known from time zero
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic depth_valid = 1'b0;
  logic [15:0] depth_data = '0;
  logic depth_sof = 1'b0;

  // outputs
  logic [7:0] scan_out;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic depth_ready;
  logic west_bnd_ready;
  logic west_res_ready;
  logic east_bnd_valid;
  logic [23:0] east_bnd_data;
  logic east_res_valid;
  logic [31:0] east_res_data;

  barbtail dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_data(depth_data),
    .depth_sof(depth_sof),
    .west_bnd_valid(1'b0),
    .west_bnd_data(24'd0),
    .west_bnd_ready(west_bnd_ready),
    .west_res_valid(1'b0),
    .west_res_data(32'd0),
    .west_res_ready(west_res_ready),
    .east_bnd_valid(east_bnd_valid),
    .east_bnd_data(east_bnd_data),
    .east_bnd_ready(1'b1),
    .east_res_valid(east_res_valid),
    .east_res_data(east_res_data),
    .east_res_ready(1'b1)
  );

  // checks
  int passed = 0;
  int failed = 0;
  int result_words = 0;
  int boundary_records = 0;
  bit checking = 1'b0;
  bit read_phase = 1'b0;
  bit stalled = 1'b0;

  task automatic expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      failed++;
      if (failed <= 10) begin
        $display("FAIL %0t ns: %s is unknown", $realtime, name);
      end
    end else begin
      passed++;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      expect_known("depth_ready", 32'(depth_ready));
      expect_known("west_bnd_ready", 32'(west_bnd_ready));
      expect_known("west_res_ready", 32'(west_res_ready));
      expect_known("east_bnd_valid", 32'(east_bnd_valid));
      expect_known("east_res_valid", 32'(east_res_valid));
      if (east_bnd_valid === 1'b1) begin
        expect_known("east_bnd_data", 32'(east_bnd_data));
        boundary_records++;
      end
      if (east_res_valid === 1'b1) begin
        expect_known("east_res_data", east_res_data);
        result_words++;
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", 32'(ahb_hreadyout));
      expect_known("ahb_hresp", 32'(ahb_hresp));
      if (read_phase) begin
        expect_known("ahb_hrdata", ahb_hrdata);
      end
    end
  end

  // bus agent, driving on the falling edge of hclk
  logic [31:0] read_value;

  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [31:0] value);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? value : 32'd0;
    read_phase <= !write;
    @(posedge hclk);
    read_value = ahb_hrdata;
    @(negedge hclk);
    read_phase <= 1'b0;
  endtask

  // depth source, driving on the falling edge of clk
  task automatic send_pixel(input logic sof, input logic [15:0] value);
    int waited;
    if (stalled) begin
      return;
    end
    @(negedge clk);
    depth_valid <= 1'b1;
    depth_sof <= sof;
    depth_data <= value;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (depth_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      stalled = 1'b1;
      failed++;
      $display("FAIL %0t ns: depth_ready stayed low for %0d cycles", $realtime, WAIT_LIMIT);
    end
    @(negedge clk);
    depth_valid <= 1'b0;
    depth_sof <= 1'b0;
  endtask

  function automatic logic [15:0] scene_depth(input int x, input int y);
    if (x == 100 && y == 4) begin
      return 16'd0;
    end
    if (x > 200 && x < 206) begin
      return 16'hFFFF;
    end
    return 16'(1800 + 3 * y + x % 7);
  endfunction

  // sequence
  initial begin
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (6) @(negedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (300) @(posedge clk);

    ahb_access(ADDRESS_FRAME_ROWS, 1'b1, ROWS);
    ahb_access(ADDRESS_CTRL, 1'b1, 32'd1);
    ahb_access(ADDRESS_COMMIT, 1'b1, 32'd1);
    ahb_access(ADDRESS_ID, 1'b0, 32'd0);
    $display("ID reads %h", read_value);
    for (int poll = 0; poll < 50; poll++) begin
      ahb_access(ADDRESS_COMMIT, 1'b0, 32'd0);
      if (read_value === 32'd0) begin
        break;
      end
    end
    if (read_value !== '0) begin
      failed++;
      $display("FAIL %0t ns: COMMIT_PENDING still set", $realtime);
    end

    for (int y = 0; y < ROWS; y++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        send_pixel(x == 0 && y == 0, scene_depth(x, y));
      end
    end
    for (int x = 0; x < 300; x++) begin
      send_pixel(x == 0, scene_depth(x % COLUMNS, x / COLUMNS));
    end
    repeat (3000) @(posedge clk);

    ahb_access(ADDRESS_FRAME_COUNT, 1'b0, 32'd0);
    $display("FRAME_COUNT reads %h", read_value);
    ahb_access(ADDRESS_STATUS, 1'b0, 32'd0);
    $display("STATUS reads %h", read_value);
    repeat (300) @(posedge clk);
    checking = 1'b0;
    $display("%0d result words, %0d boundary records", result_words, boundary_records);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
