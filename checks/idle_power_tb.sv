`timescale 1ns/1ps

module idle_power_tb;

  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h080;
  localparam logic [31:0] RESTART_HEADER = 32'hB0000000;
  localparam int COLUMNS = 262;
  localparam longint WAIT_LIMIT = 50000;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  always #4.255 clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic depth_valid;
  logic depth_ready;
  logic [16:0] depth_word;
  logic west_bnd_ready;
  logic west_res_ready;
  logic east_bnd_valid;
  logic [23:0] east_bnd_data;
  logic east_bnd_ready;
  logic east_res_valid;
  logic [31:0] east_res_data;
  logic east_res_ready;
  logic [7:0] scan_out;

  barbtail dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_data(depth_word[15:0]),
    .depth_sof(depth_word[16]),
    .west_bnd_valid(1'b0),
    .west_bnd_data(24'd0),
    .west_bnd_ready(west_bnd_ready),
    .west_res_valid(1'b0),
    .west_res_data(32'd0),
    .west_res_ready(west_res_ready),
    .east_bnd_valid(east_bnd_valid),
    .east_bnd_data(east_bnd_data),
    .east_bnd_ready(east_bnd_ready),
    .east_res_valid(east_res_valid),
    .east_res_data(east_res_data),
    .east_res_ready(east_res_ready)
  );

  // bench agents
  bench_case u_case ();

  bench_source #(.WIDTH(17)) u_depth (
    .clk(clk),
    .valid(depth_valid),
    .data(depth_word),
    .ready(depth_ready)
  );

  // The east readies stay at 1, which is what the west readies of an idle neighbour show.
  assign east_res_ready = 1'b1;

  bench_boundary_monitor u_east_bnd (
    .clk(clk),
    .rst_n(rst_n),
    .valid(east_bnd_valid),
    .data(east_bnd_data),
    .ready(east_bnd_ready)
  );

  // bench state
  string case_name = "rotate";
  string vcd_file = "idle.vcd";
  int hold_cycles = 2500;
  int margin_cycles = 500;
  int clk_chain = 0;
  int hclk_chain = 0;
  int errors = 0;
  longint last_transfer = 0;
  longint window_transfers = 0;
  bit in_window = 1'b0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // ahb master
  // Icarus fails on the queue arguments of bench_ahb_master, so the bus is driven here in the same way, changed on
  // the falling edge of hclk and sampled on the rising edge.
  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] value,
                              output logic [31:0] read_value);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? value : 32'd0;
    @(posedge hclk);
    read_value = ahb_hrdata;
    @(negedge hclk);
    ahb_hwdata <= 32'd0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    ahb_transfer(address, 1'b1, value, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(address, 1'b0, 32'd0, value);
  endtask

  // result words of frame 0, in one list for each strip and packet type
  // bench_result_monitor does not compile in Icarus either, so the words are checked here.
  localparam int SLOTS = 16384;
  logic [31:0] expected_res[32 * SLOTS];
  int head[32];
  int tail[32];
  longint res_words = 0;
  int open_key = 0;
  int remaining = 0;

  function automatic void expect_word(input int key, input logic [31:0] word);
    if (tail[key] == SLOTS) begin
      report("too many result words of one packet type");
      return;
    end
    expected_res[key * SLOTS + tail[key]] = word;
    tail[key]++;
  endfunction

  function automatic int res_pending();
    int count;
    count = 0;
    for (int key = 0; key < 32; key++) begin
      count += tail[key] - head[key];
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (rst_n && east_res_valid && east_res_ready) begin
      res_words++;
      if (east_res_data[31]) begin
        open_key = int'(east_res_data[27:26]) * 8 + int'(east_res_data[30:28]);
        remaining = int'(east_res_data[4:0]);
      end else if (remaining == 0) begin
        report($sformatf("result payload %08h outside a packet", east_res_data));
      end else begin
        remaining--;
      end
      if (head[open_key] == tail[open_key]) begin
        report($sformatf("result word %08h not expected", east_res_data));
      end else begin
        if (east_res_data !== expected_res[open_key * SLOTS + head[open_key]]) begin
          report($sformatf("result word %08h, expected %08h", east_res_data,
                           expected_res[open_key * SLOTS + head[open_key]]));
        end
        head[open_key]++;
      end
    end
  end

  // progress
  longint pixels_taken = 0;

  always @(posedge clk) begin
    if (depth_valid && depth_ready) begin
      pixels_taken++;
    end
    if (cycle % 5000 == 0) begin
      $display("cycle %0d at %0t: %0d pixels taken, %0d result words", cycle, $realtime, pixels_taken, res_words);
      $fflush();
    end
  end

  // transfers on every port
  always @(posedge clk) begin
    if ((depth_valid && depth_ready) || (east_res_valid && east_res_ready) || (east_bnd_valid && east_bnd_ready)) begin
      last_transfer <= cycle;
    end
    if (in_window && (depth_valid !== 1'b0 || east_res_valid !== 1'b0 || east_bnd_valid !== 1'b0)) begin
      window_transfers++;
    end
  end

  always @(posedge hclk) begin
    if (ahb_hsel && ahb_htrans != 2'b00) begin
      last_transfer <= cycle;
      if (in_window) begin
        window_transfers++;
      end
    end
    if (rst_n && hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      report($sformatf("ahb_hreadyout %b ahb_hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
    end
  end

  // frame 0 only, with the restart words of the power-up
  task automatic load_expectations();
    bit in_frame;
    int first_rows;
    in_frame = 1'b0;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      entry = u_case.expect_res[i][39:0];
      if (entry[31]) begin
        in_frame = entry[31:0] == RESTART_HEADER || entry[25:20] == 6'd0;
      end
      if (in_frame) begin
        expect_word(int'(entry[39:36]) * 8 + int'(entry[35:32]), entry[31:0]);
      end
    end
    first_rows = 0;
    for (int i = 0; i < u_case.bnd_count; i++) begin
      if (u_case.expect_bnd[i][23:22] == 2'd2) begin
        first_rows++;
      end
      if (first_rows > 1) begin
        break;
      end
      u_east_bnd.expect_record(u_case.expect_bnd[i][23:0]);
    end
  endtask

  // Flops without a reset would stay unknown in the netlist and spoil the control logic through its
  // reconvergent gates, so zeros are shifted through every chain before the functional reset.
  task automatic flush_chains();
    scan_en = 1'b1;
    test_mode = 1'b1;
    fork
      repeat (clk_chain + 8) begin
        @(negedge clk);
      end
      repeat (hclk_chain + 8) begin
        @(negedge hclk);
      end
    join
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic power_up();
    longint start;
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) begin
      @(negedge hclk);
    end
    hresetn <= 1'b1;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;
    start = cycle;
    while ((res_words < 1 || u_east_bnd.records < 1) && cycle - start < 5000) begin
      @(posedge clk);
    end
    if (res_words < 1 || u_east_bnd.records < 1) begin
      report("no restart words after power-up");
    end
  endtask

  task automatic configure();
    logic [31:0] value;
    int polls;
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_frame(i) == 0 && u_case.setup_strip(i) == 0) begin
        register_write(u_case.setup_address(i), u_case.setup_data(i));
      end
    end
    value = 32'd1;
    polls = 0;
    while (value[0] && polls < 500) begin
      register_read(ADDRESS_COMMIT, value);
      polls++;
    end
    if (value[0]) begin
      report("COMMIT_PENDING never cleared");
    end
  endtask

  task automatic play_frame();
    for (int i = 0; i < COLUMNS * u_case.frame_rows[0]; i++) begin
      u_depth.send({i == 0, u_case.pixel(0, u_case.frame_start[0] + i)}, i == 0);
    end
  endtask

  // the frame has ended once its region table is out and FRAME_COUNT says so
  task automatic drain();
    logic [31:0] value;
    longint start;
    start = cycle;
    while ((res_pending() > 0 || u_east_bnd.pending() > 0) && cycle - start < WAIT_LIMIT) begin
      @(posedge clk);
    end
    if (res_pending() > 0) begin
      report($sformatf("%0d result words of frame 0 never came", res_pending()));
    end
    u_east_bnd.report_pending();
    value = 32'd0;
    while (value[15:0] == 16'd0 && cycle - start < WAIT_LIMIT) begin
      repeat (100) begin
        @(posedge clk);
      end
      register_read(ADDRESS_FRAME_COUNT, value);
    end
    if (value !== 32'd1) begin
      report($sformatf("FRAME_COUNT reads %08h after the frame, expected 1", value));
    end
    register_read(ADDRESS_STATUS, value);
    if (value !== 32'd1) begin
      report($sformatf("STATUS reads %08h after the frame, expected 1", value));
    end
    $display("frame ended: %0d result words, %0d boundary records by cycle %0d", res_words,
             u_east_bnd.records, cycle);
  endtask

  // The window opens and closes on falling clk edges, where neither the bench nor the flops change anything.
  task automatic idle_window();
    longint quiet_from;
    longint start_cycle;
    real start;
    quiet_from = last_transfer;
    while (cycle < quiet_from + margin_cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    start = $realtime;
    start_cycle = cycle;
    in_window = 1'b1;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    repeat (hold_cycles - margin_cycles) begin
      @(negedge clk);
    end
    in_window = 1'b0;
    $dumpflush;
    if (last_transfer > quiet_from || window_transfers > 0) begin
      report($sformatf("%0d transfers in the idle window, the last at cycle %0d", window_transfers, last_transfer));
    end
    $display("IDLE WINDOW from %0.3f to %0.3f ns, %0d core cycles from cycle %0d, last transfer at cycle %0d", start,
             $realtime, hold_cycles - margin_cycles, start_cycle, quiet_from);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("hold=%d", hold_cycles));
    void'($value$plusargs("margin=%d", margin_cycles));
    void'($value$plusargs("clk_chain=%d", clk_chain));
    void'($value$plusargs("hclk_chain=%d", hclk_chain));
    u_case.load({"tests/cases/", case_name});
    if (u_case.errors == 0 && u_case.strips != 1) begin
      report("the idle bench needs a case of one strip");
    end
    if (clk_chain < 1 || hclk_chain < 1) begin
      report("no scan chain lengths given");
    end
    if (u_case.errors == 0 && errors == 0) begin
      load_expectations();
      flush_chains();
      power_up();
      configure();
      $display("configured at cycle %0d, frame 0 of %0d rows", cycle, u_case.frame_rows[0]);
      play_frame();
      drain();
      if (hold_cycles > margin_cycles) begin
        idle_window();
      end else begin
        report($sformatf("a hold of %0d cycles leaves no window after the margin of %0d", hold_cycles,
                         margin_cycles));
      end
    end
    errors += u_case.errors + u_east_bnd.errors;
    $display("idle bench on case %s: %0d errors", case_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
