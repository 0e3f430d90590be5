`timescale 1ns/1ps

module barbtail_row_tb;

  localparam int STRIPS = 4;
  localparam int COLUMNS = 262;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h080;
  localparam logic [11:0] ADDRESS_LOST_LINKS = 12'h084;
  localparam logic [11:0] ADDRESS_DROPPED_POINTS = 12'h088;

  // clocks and resets
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [STRIPS-1:0] rst_n = '1;
  logic [STRIPS-1:0] hresetn = '1;
  longint cycle = 0;
  bit powered = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #10.0;
      hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut
  logic [STRIPS-1:0] ahb_hsel;
  logic [12*STRIPS-1:0] ahb_haddr;
  logic [2*STRIPS-1:0] ahb_htrans;
  logic [STRIPS-1:0] ahb_hwrite;
  logic [3*STRIPS-1:0] ahb_hsize;
  logic [32*STRIPS-1:0] ahb_hwdata;
  logic [32*STRIPS-1:0] ahb_hrdata;
  logic [STRIPS-1:0] ahb_hreadyout;
  logic [STRIPS-1:0] ahb_hresp;
  logic [STRIPS-1:0] depth_valid;
  logic [STRIPS-1:0] depth_ready;
  logic [16*STRIPS-1:0] depth_data;
  logic [STRIPS-1:0] depth_sof;
  logic west_bnd_ready;
  logic west_res_ready;
  logic east_bnd_valid;
  logic [23:0] east_bnd_data;
  logic east_bnd_ready;
  logic east_res_valid;
  logic [31:0] east_res_data;
  logic east_res_ready;
  logic [8*STRIPS-1:0] scan_out;

  barbtail_row dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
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
    .east_bnd_ready(east_bnd_ready),
    .east_res_valid(east_res_valid),
    .east_res_data(east_res_data),
    .east_res_ready(east_res_ready)
  );

  // bench agents
  bench_case u_case ();

  bench_result_monitor u_east_res (
    .clk(clk),
    .rst_n(rst_n[STRIPS-1]),
    .valid(east_res_valid),
    .data(east_res_data),
    .ready(east_res_ready)
  );

  bench_boundary_monitor u_east_bnd (
    .clk(clk),
    .rst_n(rst_n[STRIPS-1]),
    .valid(east_bnd_valid),
    .data(east_bnd_data),
    .ready(east_bnd_ready)
  );

  // bench state, one entry per strip
  string test = "workload";
  string case_name = "";
  int errors = 0;
  longint watchdog_cycles = 2000000;
  longint last_activity = 0;
  longint sof_cycles[STRIPS][$];
  int frames_admitted[STRIPS] = '{default: 0};
  int frame_ready[STRIPS] = '{default: -1};
  longint pixels_sent[STRIPS] = '{default: 0};
  int reset_strip = -1;

  // one camera for all strips: it runs at most camera_lead pixels ahead of the slowest strip
  bit coupled = 1'b0;
  int camera_percent = 100;
  int camera_lead = 4;
  longint produced = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  for (genvar s = 0; s < STRIPS; s++) begin : g_strip
    logic [16:0] depth_word;

    assign depth_data[16*s +: 16] = depth_word[15:0];
    assign depth_sof[s] = depth_word[16];

    bench_ahb_master u_ahb (
      .hclk(hclk),
      .hsel(ahb_hsel[s]),
      .haddr(ahb_haddr[12*s +: 12]),
      .htrans(ahb_htrans[2*s +: 2]),
      .hwrite(ahb_hwrite[s]),
      .hsize(ahb_hsize[3*s +: 3]),
      .hwdata(ahb_hwdata[32*s +: 32]),
      .hrdata(ahb_hrdata[32*s +: 32]),
      .hreadyout(ahb_hreadyout[s]),
      .hresp(ahb_hresp[s])
    );

    bench_source #(.WIDTH(17)) u_depth (
      .clk(clk),
      .valid(depth_valid[s]),
      .data(depth_word),
      .ready(depth_ready[s])
    );
  end

  // port rules and frame admission
  always @(posedge clk) begin
    for (int s = 0; s < STRIPS; s++) begin
      if (powered && !rst_n[s] && depth_ready[s]) begin
        report($sformatf("depth_ready of strip %0d during its core reset", s));
      end
      if (rst_n[s] && depth_valid[s] && depth_ready[s] && depth_sof[s]) begin
        sof_cycles[s].push_back(cycle);
      end
    end
    if (powered && !rst_n[0] && (west_bnd_ready || west_res_ready)) begin
      report("west ready of strip 0 during its core reset");
    end
    if ((depth_valid & depth_ready) != '0 || (east_res_valid && east_res_ready)
        || (east_bnd_valid && east_bnd_ready)) begin
      last_activity <= cycle;
    end
  end

  always @(posedge hclk) begin
    if (powered && (ahb_hreadyout !== '1 || ahb_hresp !== '0)) begin
      report($sformatf("ahb_hreadyout %b ahb_hresp %b, expected all 1 and all 0", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(negedge clk) begin
    longint slowest;
    if (coupled) begin
      slowest = pixels_sent[0];
      for (int s = 1; s < STRIPS; s++) begin
        if (pixels_sent[s] < slowest) begin
          slowest = pixels_sent[s];
        end
      end
      if (produced - slowest < camera_lead && $urandom_range(99) < camera_percent) begin
        produced <= produced + 1;
      end
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles || (powered && cycle - last_activity > 30000)) begin
      $display("ERROR %0t cycle %0d: watchdog, no end of run (last transfer at cycle %0d)", $realtime, cycle,
               last_activity);
      for (int s = 0; s < STRIPS; s++) begin
        $display("strip %0d: %0d pixels taken, %0d frames admitted", s, pixels_sent[s], frames_admitted[s]);
      end
      u_east_res.report_pending();
      u_east_bnd.report_pending();
      $display("BENCH FAIL watchdog in test %s", test);
      $finish;
    end
  end

  // per-strip agents, picked by a case because a generate index must be constant
  task automatic strip_write(input int strip, input logic [11:0] address, input logic [31:0] value);
    case (strip)
      0: g_strip[0].u_ahb.write(address, value);
      1: g_strip[1].u_ahb.write(address, value);
      2: g_strip[2].u_ahb.write(address, value);
      default: g_strip[3].u_ahb.write(address, value);
    endcase
  endtask

  task automatic strip_read(input int strip, input logic [11:0] address, output logic [31:0] value);
    case (strip)
      0: g_strip[0].u_ahb.read(address, value);
      1: g_strip[1].u_ahb.read(address, value);
      2: g_strip[2].u_ahb.read(address, value);
      default: g_strip[3].u_ahb.read(address, value);
    endcase
  endtask

  task automatic strip_send(input int strip, input logic [16:0] value, input bit no_gap);
    case (strip)
      0: g_strip[0].u_depth.send(value, no_gap);
      1: g_strip[1].u_depth.send(value, no_gap);
      2: g_strip[2].u_depth.send(value, no_gap);
      default: g_strip[3].u_depth.send(value, no_gap);
    endcase
  endtask

  task automatic apply_setup(input int strip, input int frame);
    bit committed;
    logic [31:0] value;
    int polls;
    committed = 1'b0;
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_frame(i) == frame && u_case.setup_strip(i) == strip) begin
        strip_write(strip, u_case.setup_address(i), u_case.setup_data(i));
        if (u_case.setup_address(i) == ADDRESS_COMMIT) begin
          committed = 1'b1;
        end
      end
    end
    value = {31'd0, committed};
    polls = 0;
    while (value[0] && polls < 500) begin
      strip_read(strip, ADDRESS_COMMIT, value);
      polls++;
    end
    if (value[0]) begin
      report($sformatf("COMMIT_PENDING of strip %0d never cleared", strip));
    end
  endtask

  // frames of the case, with the writes of a frame made after the previous frame was admitted
  task automatic play(input int strip);
    frames_admitted[strip] = 0;
    frame_ready[strip] = -1;
    fork
      begin
        for (int f = 0; f < u_case.frames; f++) begin
          wait (frames_admitted[strip] >= f);
          apply_setup(strip, f);
          frame_ready[strip] = f;
        end
      end
      begin
        for (int f = 0; f < u_case.frames; f++) begin
          wait (frame_ready[strip] >= f);
          for (int i = 0; i < COLUMNS * u_case.frame_rows[f]; i++) begin
            wait (!coupled || produced > pixels_sent[strip]);
            strip_send(strip, {i == 0, u_case.pixel(strip, u_case.frame_start[f] + i)}, i == 0);
            if (i == 0) begin
              frames_admitted[strip] = f + 1;
            end
            pixels_sent[strip]++;
          end
        end
      end
    join
  endtask

  // expected words without the packets of frames below first_frame, with the frames of the reset strip
  // numbered again from 0
  task automatic load_expectations(input bit skip_restart, input int first_frame, input int renumbered);
    int frame;
    u_east_res.clear();
    frame = 0;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      int strip;
      entry = u_case.expect_res[i][39:0];
      strip = int'(entry[39:36]);
      if (entry[31]) begin
        frame = entry[30:28] == 3'd3 ? -1 : int'(entry[25:20]);
      end
      if (frame == -1 && skip_restart) begin
        continue;
      end
      if (frame >= 0 && frame < first_frame) begin
        continue;
      end
      if (entry[31] && frame >= 0 && strip == renumbered) begin
        entry[25:20] = 6'(frame - first_frame);
      end
      u_east_res.expect_word(strip, int'(entry[35:32]), entry[31:0]);
    end
  endtask

  task automatic load_records();
    u_east_bnd.clear();
    for (int i = 0; i < u_case.bnd_count; i++) begin
      u_east_bnd.expect_record(u_case.expect_bnd[i][23:0]);
    end
  endtask

  task automatic play_all();
    fork
      play(0);
      play(1);
      play(2);
      play(3);
    join
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while ((u_east_res.pending() > 0 || u_east_bnd.pending() > 0) && cycle - start < 400000) begin
      @(posedge clk);
    end
    repeat (500) begin
      @(posedge clk);
    end
  endtask

  // after a reset of one strip its counters restart, and its east neighbour counts one lost link
  task automatic check_registers();
    repeat (40) begin
      @(posedge hclk);
    end
    for (int i = 0; i < u_case.register_count; i++) begin
      int strip;
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      bit skip;
      strip = int'(u_case.expect_regs[i][47:44]);
      address = u_case.expect_regs[i][43:32];
      expected = u_case.expect_regs[i][31:0];
      skip = 1'b0;
      if (reset_strip >= 0) begin
        if (address == ADDRESS_FRAME_COUNT && strip == reset_strip) begin
          expected = expected - 1;
        end
        if (address == ADDRESS_LOST_LINKS && strip == reset_strip + 1) begin
          expected = expected + 1;
        end
        if (address == ADDRESS_STATUS && strip == reset_strip + 1) begin
          expected = expected | 32'h8;
        end
        skip = address == ADDRESS_DROPPED_POINTS && strip == reset_strip;
      end
      strip_read(strip, address, value);
      if (!skip && value !== expected) begin
        report($sformatf("strip %0d register %03h reads %08h, expected %08h", strip, address, value, expected));
      end
    end
  endtask

  task automatic power_up();
    #1.0;
    rst_n = '0;
    hresetn = '0;
    powered = 1'b1;
    repeat (6) begin
      @(negedge hclk);
    end
    hresetn <= '1;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n <= '1;

    // one restart header from every strip, and the restart record of the last
    while ((u_east_res.words < STRIPS || u_east_bnd.records < 1) && cycle < 5000) begin
      @(posedge clk);
    end
    if (u_east_res.words < STRIPS || u_east_bnd.records < 1) begin
      report("restart headers or restart record missing after power-up");
    end
  endtask

  function automatic real strip_figure(input int strip);
    longint points;
    int count;
    count = sof_cycles[strip].size();
    points = 0;
    for (int f = 0; f < count - 1; f++) begin
      points += COLUMNS * u_case.frame_rows[f];
    end
    return real'(sof_cycles[strip][count - 1] - sof_cycles[strip][0]) / real'(points);
  endfunction

  // runs
  task automatic run_frames();
    play_all();
    drain();
    check_registers();
  endtask

  task automatic run_workload();
    for (int s = 0; s < STRIPS; s++) begin
      case (s)
        0: g_strip[0].u_depth.gap_percent = 10;
        1: g_strip[1].u_depth.gap_percent = 30;
        2: g_strip[2].u_depth.gap_percent = 5;
        default: g_strip[3].u_depth.gap_percent = 20;
      endcase
    end
    g_strip[1].u_depth.pause_per_mille = 2;
    g_strip[1].u_depth.pause_cycles = 300;
    u_east_res.ready_percent = 70;
    u_east_bnd.ready_percent = 60;
    run_frames();
  endtask

  task automatic run_coupled();
    coupled = 1'b1;
    camera_percent = 85;
    u_east_res.ready_percent = 80;
    void'($value$plusargs("ready=%d", u_east_res.ready_percent));
    void'($value$plusargs("lead=%d", camera_lead));
    run_frames();
  endtask

  task automatic run_stream();
    real worst;
    worst = 0.0;
    run_frames();
    for (int s = 0; s < STRIPS; s++) begin
      if (sof_cycles[s].size() < 2) begin
        report($sformatf("strip %0d admitted fewer than two frames", s));
      end else begin
        $display("strip %0d cycles_per_point %0.2f", s, strip_figure(s));
        if (strip_figure(s) > worst) begin
          worst = strip_figure(s);
        end
      end
    end
    $display("FIGURE cycles_per_point %0.2f", worst);
  endtask

  // reset one strip alone in frame 0, while a point stream packet of strip 0 passes strip 1
  task automatic run_reset();
    reset_strip = 1;
    void'($value$plusargs("strip=%d", reset_strip));
    if (reset_strip < 0 || reset_strip > 1 || u_case.frames < 2) begin
      report("reset needs a case of two frames or more and +strip=0 or 1");
    end else begin
      fork
        play_all();
        reset_in_flight();
      join
      drain();
      check_registers();
    end
  endtask

  task automatic reset_in_flight();
    bit seen;
    wait (pixels_sent[0] >= COLUMNS * (u_case.frame_rows[0] - 2));
    seen = 1'b0;
    while (!seen) begin
      @(posedge clk);
      seen = east_res_valid && east_res_ready && east_res_data[31] && east_res_data[30:28] == 3'd4
             && east_res_data[27:26] == 2'd0 && east_res_data[4:0] == 5'd16;
    end
    $display("strip %0d reset at cycle %0d, after header %08h", reset_strip, cycle, east_res_data);
    @(negedge clk);
    case (reset_strip)
      0: rst_n[0] <= 1'b0;
      default: rst_n[1] <= 1'b0;
    endcase
    // frame 0 is lost in every strip, and the packet open at the east port belongs to it
    load_expectations(1'b1, 1, reset_strip);
    for (int s = 0; s < STRIPS; s++) begin
      u_east_res.skip_below[s] = s == reset_strip ? 0 : 1;
    end
    u_east_res.awaiting_restart[reset_strip] = 1'b1;
    u_east_res.skipping = 1'b1;
    repeat (12) begin
      @(negedge clk);
    end
    rst_n <= '1;
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case_name = {"row_", test};
    void'($value$plusargs("case=%s", case_name));
    u_case.load({"tests/cases/", case_name});
    watchdog_cycles = 400000 + 80 * longint'(u_case.pixels);
    if (u_case.errors == 0 && u_case.strips != STRIPS) begin
      report("the row bench needs a case of four strips");
    end
    if (u_case.errors == 0 && errors == 0) begin
      load_expectations(1'b0, 0, -1);
      load_records();
      power_up();
      case (test)
        "workload": run_workload();
        "coupled": run_coupled();
        "reset": run_reset();
        "stream": run_stream();
        default: report({"unknown test ", test});
      endcase
    end
    u_east_res.report_pending();
    u_east_bnd.report_pending();
    errors += u_case.errors + u_east_res.errors + u_east_bnd.errors;
    errors += g_strip[0].u_ahb.errors + g_strip[1].u_ahb.errors + g_strip[2].u_ahb.errors + g_strip[3].u_ahb.errors;
    $display("test %s on case %s: %0d result words, %0d boundary records, %0d errors", test, case_name,
             u_east_res.words, u_east_bnd.records, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL in test %s", test);
    end
    $finish;
  end

endmodule
