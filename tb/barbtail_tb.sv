`timescale 1ns/1ps

module barbtail_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_FRAME_ROWS = 12'h010;
  localparam logic [11:0] ADDRESS_CHAIN_ID = 12'h014;
  localparam logic [11:0] ADDRESS_DEPTH_STEP = 12'h020;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h080;
  localparam logic [11:0] ADDRESS_LOST_LINKS = 12'h084;
  localparam logic [31:0] ID_VALUE = 32'hBA7B0001;
  localparam logic [31:0] RESTART_HEADER = 32'hB0000000;
  localparam logic [23:0] RESTART_RECORD = 24'hC00000;
  localparam int COLUMNS = 262;

  // clocks and resets
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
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
  logic west_bnd_valid;
  logic [23:0] west_bnd_data;
  logic west_bnd_ready;
  logic west_res_valid;
  logic [31:0] west_res_data;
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
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .depth_valid(depth_valid),
    .depth_ready(depth_ready),
    .depth_data(depth_word[15:0]),
    .depth_sof(depth_word[16]),
    .west_bnd_valid(west_bnd_valid),
    .west_bnd_data(west_bnd_data),
    .west_bnd_ready(west_bnd_ready),
    .west_res_valid(west_res_valid),
    .west_res_data(west_res_data),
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

  bench_ahb_master u_ahb (
    .hclk(hclk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  bench_source #(.WIDTH(17)) u_depth (
    .clk(clk),
    .valid(depth_valid),
    .data(depth_word),
    .ready(depth_ready)
  );

  bench_source #(.WIDTH(24)) u_west_bnd (
    .clk(clk),
    .valid(west_bnd_valid),
    .data(west_bnd_data),
    .ready(west_bnd_ready)
  );

  bench_source #(.WIDTH(32)) u_west_res (
    .clk(clk),
    .valid(west_res_valid),
    .data(west_res_data),
    .ready(west_res_ready)
  );

  bench_result_monitor u_east_res (
    .clk(clk),
    .rst_n(rst_n),
    .valid(east_res_valid),
    .data(east_res_data),
    .ready(east_res_ready)
  );

  bench_boundary_monitor u_east_bnd (
    .clk(clk),
    .rst_n(rst_n),
    .valid(east_bnd_valid),
    .data(east_bnd_data),
    .ready(east_bnd_ready)
  );

  // bench state
  string test = "workload";
  string case_name = "";
  int errors = 0;
  longint watchdog_cycles = 2000000;
  longint last_activity = 0;
  longint sof_cycles[$];
  int first_row_index[$];
  int first_row_frame[$];
  longint west_bnd_cycles[$];
  int east_first_rows = 0;
  int frames_admitted = 0;
  int frame_ready = -1;
  longint pixels_sent = 0;
  bit stopped = 1'b0;
  bit depth_now = 1'b0;
  bit cut_zero_rows = 1'b0;
  bit split_trailing_writes = 1'b0;
  bit exercise_commits = 1'b0;
  logic [1:0] staged_chain = 2'd0;
  logic [1:0] holding_chain = 2'd0;
  logic [14:0] staged_depth_step = 15'd50;
  int commits = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // port rules
  always @(posedge clk) begin
    if (powered && !rst_n) begin
      if (depth_ready) begin
        report("depth_ready during core reset");
      end
      if (west_bnd_ready) begin
        report("west_bnd_ready during core reset");
      end
      if (west_res_ready) begin
        report("west_res_ready during core reset");
      end
    end
    if ((depth_valid && depth_ready) || (east_res_valid && east_res_ready) || (east_bnd_valid && east_bnd_ready)
        || (west_res_valid && west_res_ready) || (west_bnd_valid && west_bnd_ready)) begin
      last_activity <= cycle;
    end
    if (rst_n && depth_valid && depth_ready && depth_word[16]) begin
      sof_cycles.push_back(cycle);
    end
    if (rst_n && east_bnd_valid && east_bnd_ready && east_bnd_data[23:22] == 2'd2) begin
      east_first_rows <= east_first_rows + 1;
    end
  end

  always @(posedge hclk) begin
    if (powered && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      report($sformatf("ahb_hreadyout %b ahb_hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles || (powered && cycle - last_activity > 30000)) begin
      $display("ERROR %0t cycle %0d: watchdog, no end of run (last transfer at cycle %0d)", $realtime, cycle,
               last_activity);
      u_east_res.report_pending();
      u_east_bnd.report_pending();
      $display("BENCH FAIL watchdog in test %s", test);
      $finish;
    end
  end

  // register access
  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    u_ahb.write(address, value);
    note_write(address, value);
  endtask

  function automatic void note_write(input logic [11:0] address, input logic [31:0] value);
    if (address == ADDRESS_CHAIN_ID) begin
      staged_chain = value[1:0];
    end
    if (address == ADDRESS_DEPTH_STEP) begin
      staged_depth_step = value[14:0];
    end
    if (address == ADDRESS_COMMIT) begin
      holding_chain = staged_chain;
      commits++;
    end
  endfunction

  task automatic wait_commit_done();
    logic [31:0] value;
    int polls;
    value = 32'd1;
    polls = 0;
    while (value[0] && polls < 500) begin
      u_ahb.read(ADDRESS_COMMIT, value);
      polls++;
    end
    if (value[0]) begin
      report("COMMIT_PENDING never cleared");
    end
  endtask

  // a scratch DEPTH_STEP is committed, then the right value is committed while that transfer is in flight.
  // A lost second commit leaves the scratch value in the core.
  task automatic commit_in_flight();
    u_ahb.claim();
    u_ahb.address_phase(ADDRESS_DEPTH_STEP, 1'b1);
    u_ahb.end_of_phase();
    u_ahb.hwdata <= {17'd0, staged_depth_step ^ 15'h0155};
    u_ahb.address_phase(ADDRESS_COMMIT, 1'b1);
    u_ahb.end_of_phase();
    u_ahb.hwdata <= 32'd0;
    u_ahb.address_phase(ADDRESS_DEPTH_STEP, 1'b1);
    u_ahb.end_of_phase();
    u_ahb.hwdata <= {17'd0, staged_depth_step};
    u_ahb.address_phase(ADDRESS_COMMIT, 1'b1);
    u_ahb.end_of_phase();
    u_ahb.hwdata <= 32'd0;
    u_ahb.address_phase(ADDRESS_COMMIT, 1'b0);
    u_ahb.end_of_phase();
    u_ahb.idle_phase();
    u_ahb.end_of_phase();
    u_ahb.busy = 1'b0;
    commits += 2;
    holding_chain = staged_chain;
    if (!u_ahb.sampled[0]) begin
      report("COMMIT_PENDING read 0 right after a commit made during a transfer");
    end
  endtask

  // writes of one frame, whose uncommitted tail the config run splits across the frame start
  task automatic apply_setup(input int frame, input bit after_start);
    int selected[$];
    int last_commit;
    int first;
    int last;
    bit committed;
    last_commit = -1;
    committed = 1'b0;
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_frame(i) == frame && u_case.setup_strip(i) == 0) begin
        selected.push_back(i);
        if (u_case.setup_address(i) == ADDRESS_COMMIT) begin
          last_commit = selected.size() - 1;
        end
      end
    end
    first = 0;
    last = selected.size();
    if (split_trailing_writes) begin
      int tail_start;
      tail_start = last_commit + 1 + (selected.size() - last_commit - 1) / 2;
      if (after_start) begin
        first = tail_start;
      end else begin
        last = tail_start;
      end
    end else if (after_start) begin
      last = 0;
    end
    for (int k = first; k < last; k++) begin
      int i;
      i = selected[k];
      if (u_case.setup_address(i) == ADDRESS_COMMIT) begin
        committed = 1'b1;
      end
      if (u_case.setup_address(i) == ADDRESS_COMMIT && exercise_commits) begin
        commit_in_flight();
      end else begin
        register_write(u_case.setup_address(i), u_case.setup_data(i));
      end
    end
    if (committed) begin
      wait_commit_done();
    end
  endtask

  function automatic bit setup_only_at_first_frame();
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_frame(i) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // expected ports. The restart words of the power-up are left out when the bench checks a restart itself,
  // and frame numbers move on by frame_offset when frames were admitted since the last core reset.
  task automatic load_expectations(input bit skip_restart, input int frame_offset);
    bit skipped_header;
    skipped_header = 1'b0;
    u_east_res.clear();
    u_east_bnd.clear();
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      entry = u_case.expect_res[i][39:0];
      if (skip_restart && !skipped_header && entry[31:0] == RESTART_HEADER) begin
        skipped_header = 1'b1;
        continue;
      end
      if (entry[31] && entry[30:28] != 3'd3) begin
        entry[25:20] = entry[25:20] + 6'(frame_offset);
      end
      u_east_res.expect_word(int'(entry[39:36]), int'(entry[35:32]), entry[31:0]);
    end
    for (int i = 0; i < u_case.bnd_count; i++) begin
      if (skip_restart && i == 0 && u_case.expect_bnd[i][23:0] == RESTART_RECORD) begin
        continue;
      end
      u_east_bnd.expect_record(u_case.expect_bnd[i][23:0]);
    end
  endtask

  // frames of the case from first on, with the depth stream ended after stop_after pixels if it is above 0
  task automatic play(input int first, input int count, input longint stop_after, input bit with_setup);
    frames_admitted = first;
    frame_ready = first - 1;
    pixels_sent = 0;
    stopped = 1'b0;
    fork
      begin
        for (int f = first; f < first + count; f++) begin
          wait (frames_admitted >= f || stopped);
          if (stopped) begin
            break;
          end
          if (with_setup) begin
            apply_setup(f, 1'b0);
          end
          frame_ready = f;
          wait (frames_admitted > f || stopped);
          if (with_setup && !stopped) begin
            apply_setup(f, 1'b1);
          end
        end
      end
      begin
        for (int f = first; f < first + count && !stopped; f++) begin
          wait (frame_ready >= f);
          for (int i = 0; i < offered_pixels(f); i++) begin
            u_depth.send({i == 0, u_case.pixel(0, u_case.frame_start[f] + i)}, i == 0, depth_now);
            depth_now = 1'b0;
            if (i == 0) begin
              frames_admitted = f + 1;
            end
            pixels_sent++;
            if (stop_after > 0 && pixels_sent >= stop_after) begin
              stopped = 1'b1;
              break;
            end
          end
        end
      end
    join
  endtask

  // the early_sof case marks the end of a frame cut short by rows of zeros, which are not offered
  function automatic int offered_pixels(input int frame);
    int count;
    bit zero;
    count = COLUMNS * u_case.frame_rows[frame];
    zero = cut_zero_rows;
    while (zero && count > COLUMNS) begin
      for (int x = 1; x <= COLUMNS; x++) begin
        if (u_case.pixel(0, u_case.frame_start[frame] + count - x) != 16'd0) begin
          zero = 1'b0;
        end
      end
      if (zero) begin
        count -= COLUMNS;
      end
    end
    return count;
  endfunction

  task automatic send_west_res();
    for (int i = 0; i < u_case.west_res_count; i++) begin
      u_west_res.send(u_case.west_res[i][31:0]);
    end
  endtask

  // west records start once this instance has admitted its first frame, as a neighbour fed by the same camera.
  // A restart record right after another stands for a west reset before its next first row, so it is held
  // until this instance has begun a frame that the west has not started, which its own first-row record on
  // east_bnd shows. It then reaches a frame waiting for its first row.
  task automatic send_west_bnd();
    int skipped;
    skipped = 0;
    wait (sof_cycles.size() > 0);
    for (int i = 0; i < u_case.west_bnd_count; i++) begin
      logic [23:0] record;
      record = u_case.west_bnd[i][23:0];
      if (i > 0 && record[23:22] == 2'd3 && u_case.west_bnd[i - 1][23:22] == 2'd3) begin
        wait (east_first_rows > first_row_index.size() + skipped);
        $display("restart record %0d held until cycle %0d", i, cycle);
        skipped++;
      end
      u_west_bnd.send(record);
      west_bnd_cycles.push_back(cycle);
      if (record[23:22] == 2'd2) begin
        first_row_index.push_back(i);
        first_row_frame.push_back(first_row_index.size() - 1 + skipped);
      end
    end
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

  task automatic check_registers(input logic [31:0] status_mask);
    repeat (40) begin
      @(posedge hclk);
    end
    for (int i = 0; i < u_case.register_count; i++) begin
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      logic [31:0] mask;
      address = u_case.expect_regs[i][43:32];
      expected = u_case.expect_regs[i][31:0];
      mask = address == ADDRESS_STATUS ? status_mask : 32'hFFFFFFFF;
      u_ahb.read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        report($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
      end
    end
  endtask

  task automatic wait_for_restart(input longint res_words, input longint bnd_records);
    longint start;
    start = cycle;
    while ((u_east_res.words < res_words || u_east_bnd.records < bnd_records) && cycle - start < 5000) begin
      @(posedge clk);
    end
    if (u_east_res.words < res_words) begin
      report("no restart header after core reset");
    end
    if (u_east_bnd.records < bnd_records) begin
      report("no restart record after core reset");
    end
  endtask

  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    powered = 1'b1;
    repeat (6) begin
      @(negedge hclk);
    end
    hresetn <= 1'b1;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n <= 1'b1;
    wait_for_restart(1, 1);
  endtask

  function automatic real figure(input int first, input int count);
    longint points;
    points = 0;
    for (int f = first; f < first + count - 1; f++) begin
      points += COLUMNS * u_case.frame_rows[f];
    end
    return real'(sof_cycles[first + count - 1] - sof_cycles[first]) / real'(points);
  endfunction

  // runs
  task automatic run_frames();
    fork
      send_west_res();
      send_west_bnd();
    join_none
    play(0, u_case.frames, 0, 1'b1);
    drain();
    check_registers(32'hFFFFFFFF);
  endtask

  task automatic run_workload();
    run_frames();
    if (u_case.frames < 2 || sof_cycles.size() < u_case.frames) begin
      report("workload needs two frames or more to measure cycles per point");
    end else begin
      $display("FIGURE cycles_per_point %0.2f", figure(0, u_case.frames));
    end
  endtask

  task automatic run_stalls();
    u_depth.gap_percent = 25;
    u_depth.pause_per_mille = 3;
    u_depth.pause_cycles = 300;
    u_west_bnd.gap_percent = 40;
    u_west_res.gap_percent = 30;
    u_east_res.ready_percent = 60;
    u_east_bnd.ready_percent = 50;
    run_frames();
    for (int f = 1; f < sof_cycles.size(); f++) begin
      $display("frame %0d admitted after %0d cycles", f, sof_cycles[f] - sof_cycles[f - 1]);
    end
  endtask

  task automatic run_early_sof();
    cut_zero_rows = 1'b1;
    for (int f = 0; f < u_case.frames; f++) begin
      if (offered_pixels(f) < COLUMNS * u_case.frame_rows[f]) begin
        $display("frame %0d cut short after %0d of %0d pixels", f, offered_pixels(f), COLUMNS * u_case.frame_rows[f]);
      end
    end
    run_frames();
  endtask

  task automatic run_config();
    split_trailing_writes = 1'b1;
    exercise_commits = 1'b1;
    run_frames();
  endtask

  function automatic logic [31:0] header(input int kind, input int chain, input int frame, input int index,
                                        input int length);
    return {1'b1, 3'(kind), 2'(chain), 6'(frame), 15'(index), 5'(length)};
  endfunction

  // core reset in mid-traffic, after which the bench checks the restart words itself
  task automatic core_reset_assert();
    u_east_res.checking = 1'b0;
    u_east_bnd.checking = 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (12) begin
      @(negedge clk);
    end
    load_expectations(1'b1, 0);
    u_east_res.checking = 1'b1;
    u_east_bnd.checking = 1'b1;
    u_east_res.restart_due = 1'b1;
    u_east_res.restart_chain = holding_chain;
    u_east_bnd.restart_due = 1'b1;
  endtask

  // called at a falling clk edge, so that every port is offered a transfer in the first cycle after rst_n rises
  task automatic core_reset_release();
    logic [31:0] value;
    logic [31:0] packet[$];
    packet.push_back(header(2, 3, 62, 0, 2));
    packet.push_back(32'h01234567);
    packet.push_back(32'h07654321);
    foreach (packet[k]) begin
      u_east_res.expect_word(3, 2, packet[k]);
    end
    rst_n <= 1'b1;
    fork
      u_west_res.send(32'h00000055, 1'b1, 1'b1);
      u_west_bnd.send({2'd1, 9'd5, 2'd1, 11'd100}, 1'b1, 1'b1);
      u_ahb.read(ADDRESS_ID, value);
      begin
        @(posedge clk);
        if (!(depth_valid && depth_word[16] && west_res_valid && west_bnd_valid)) begin
          report("depth_sof and the west words were not offered in the first cycle after the core reset");
        end
      end
    join
    foreach (packet[k]) begin
      u_west_res.send(packet[k], 1'b1);
    end
    if (value !== ID_VALUE) begin
      report($sformatf("ID reads %08h after a core reset", value));
    end
  endtask

  task automatic run_core_reset();
    if (!setup_only_at_first_frame() || u_case.west_res_count > 0 || u_case.west_bnd_count > 0
        || u_case.frames < 2) begin
      report("core_reset needs a case of two frames or more, set up before frame 0, without west traffic");
    end else begin
      core_reset_phases();
    end
  endtask

  task automatic core_reset_phases();
    longint stop_after;
    apply_setup(0, 1'b0);
    stop_after = COLUMNS * (u_case.frame_rows[0] + u_case.frame_rows[1] / 2);
    for (int phase = 0; phase < 2; phase++) begin
      // odd number of commits in the first phase, even in the second
      if ((commits % 2) != (phase == 0 ? 1 : 0)) begin
        register_write(ADDRESS_COMMIT, 32'd0);
        wait_commit_done();
      end
      $display("core reset after %0d commits", commits);
      if (phase == 1) begin
        load_expectations(1'b1, u_case.frames);
      end
      play(0, u_case.frames, stop_after, 1'b0);
      core_reset_assert();
      depth_now = 1'b1;
      fork
        core_reset_release();
        play(0, u_case.frames, 0, 1'b0);
      join
      drain();
      check_registers(32'hFFFFFFFF);
    end
  endtask

  task automatic run_fabric_reset();
    if (!setup_only_at_first_frame() || u_case.frames < 2) begin
      report("fabric_reset needs a case of two frames or more, set up before frame 0");
    end else begin
      fabric_reset_frames();
    end
  endtask

  task automatic fabric_reset_frames();
    logic [31:0] value;
    logic [11:0] address[$];
    logic write[$];
    logic [31:0] data[$];
    logic [31:0] returned[$];
    fork
      send_west_res();
      send_west_bnd();
    join_none
    fork
      play(0, u_case.frames, 0, 1'b1);
      begin
        wait (frames_admitted >= 1 && pixels_sent > COLUMNS * u_case.frame_rows[0] / 2);
        @(negedge hclk);
        hresetn <= 1'b0;
        repeat (2) begin
          @(negedge hclk);
        end
        // ignored while hresetn is low
        u_ahb.write(ADDRESS_DEPTH_STEP, 32'h00000123);
        repeat (2) begin
          @(negedge hclk);
        end
        hresetn <= 1'b1;
        fork
          begin
            @(posedge hclk);
            if (!(ahb_hsel && ahb_htrans == 2'b10 && ahb_hwrite)) begin
              report("no write offered in the first hclk cycle after the fabric reset");
            end
          end
        join_none
        // the STATUS read ends its data phase on the fourth rising hclk edge, before the status can cross
        address = '{ADDRESS_FRAME_ROWS, ADDRESS_FRAME_ROWS, ADDRESS_STATUS};
        write = '{1'b1, 1'b0, 1'b0};
        data = '{32'h00000009, 32'd0, 32'd0};
        u_ahb.sequence_now(address, write, data, returned);
        if (returned[1] !== 32'h00000009) begin
          report($sformatf("FRAME_ROWS reads %08h in the first cycles after a fabric reset, expected 00000009",
                           returned[1]));
        end
        if (returned[2] !== 32'd0) begin
          report($sformatf("STATUS reads %08h on the fourth hclk edge after the fabric reset, expected 0",
                           returned[2]));
        end
        u_ahb.read(ADDRESS_DEPTH_STEP, value);
        if (value !== 32'd50) begin
          report($sformatf("DEPTH_STEP reads %08h after a fabric reset, expected the reset value", value));
        end
        u_ahb.read(ADDRESS_COMMIT, value);
        if (value !== 32'd0) begin
          report($sformatf("COMMIT reads %08h after a fabric reset", value));
        end
        for (int poll = 0; poll < 50; poll++) begin
          u_ahb.read(ADDRESS_STATUS, value);
          if (value[0]) begin
            break;
          end
        end
        if (!value[0]) begin
          report("CORE_CONFIGURED not set after a fabric reset, though the core keeps its set");
        end
      end
    join
    drain();

    // the staged set is written again and committed, which must work after the fabric reset
    for (int i = 0; i < u_case.setup_count; i++) begin
      register_write(u_case.setup_address(i), u_case.setup_data(i));
    end
    wait_commit_done();
    check_registers(32'h00000001);
  endtask

  // pass-through latency, stray payload and a packet closed short, before any frame
  task automatic probe_pass_through();
    longint west_cycle[$];
    longint east_cycle[$];
    logic [31:0] packet[$];
    logic [31:0] expected[$];
    packet.push_back(header(2, 3, 61, 1, 4));
    for (int k = 1; k <= 4; k++) begin
      packet.push_back(32'h01010101 * k);
    end
    packet.push_back(32'h00000077);
    packet.push_back(header(2, 3, 61, 2, 4));
    packet.push_back(32'h05050505);
    packet.push_back(32'h06060606);
    packet.push_back(header(2, 3, 61, 3, 1));
    packet.push_back(32'h08080808);
    foreach (packet[k]) begin
      if (k != 5) begin
        expected.push_back(packet[k]);
      end
    end
    for (int k = expected.size() - 1; k >= 0; k--) begin
      u_east_res.expected[3 * 8 + 2].push_front(expected[k]);
    end
    fork
      begin
        foreach (packet[k]) begin
          u_west_res.send(packet[k], 1'b1);
          west_cycle.push_back(cycle);
        end
      end
      begin
        repeat (40) begin
          @(posedge clk);
          if (east_res_valid && east_res_ready) begin
            east_cycle.push_back(cycle);
          end
        end
      end
    join
    if (east_cycle.size() != expected.size()) begin
      report($sformatf("%0d words passed through, expected %0d", east_cycle.size(), expected.size()));
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (east_cycle[k] - west_cycle[k] != 3) begin
          report($sformatf("pass-through of word %0d took %0d cycles, expected 3", k, east_cycle[k] - west_cycle[k]));
        end
      end
    end
  endtask

  task automatic run_chain();
    probe_pass_through();
    run_frames();

    // a first-row record of a later frame waits untaken at the west port for that frame, so the next record
    // cannot be taken before the frame is admitted
    for (int k = 1; k < first_row_index.size(); k++) begin
      int next;
      int frame;
      next = first_row_index[k] + 1;
      frame = first_row_frame[k];
      if (frame < sof_cycles.size() && next < west_bnd_cycles.size() && west_bnd_cycles[next] <= sof_cycles[frame]) begin
        report($sformatf("west record %0d taken at cycle %0d behind the first-row record of frame %0d, admitted at %0d",
                         next, west_bnd_cycles[next], frame, sof_cycles[frame]));
      end
    end
  endtask

  // boundary link run
  bit link_checking = 1'b0;
  int link_sofs = 0;
  int east_frames = 0;
  int east_rows = 0;
  int east_ended = 0;
  int west_frames = 0;
  int west_row = 0;
  bit west_row_reported = 1'b0;
  int west_offer_frame[$];
  bit west_offer_pairing[$];
  int west_taken = 0;
  bit link_go = 1'b0;
  process link_agents[$];

  function automatic void link_error(input string text);
    errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // the grower begins a frame after its sof and after the east record of the last row of the frame before, and
  // the local record of row y follows the east record of row y-1 in raster order, so both bounds show at the ports.
  always @(posedge clk) begin
    if (link_checking && rst_n) begin
      if (depth_valid && depth_ready && depth_word[16]) begin
        link_sofs++;
      end

      if (east_bnd_valid && east_bnd_ready) begin
        if (east_bnd_data[23:22] == 2'd2) begin
          east_frames++;
          east_rows = 1;
        end else if (east_bnd_data[23:22] == 2'd1) begin
          east_rows++;
        end
        if (east_bnd_data[23:22] != 2'd3 && east_rows == u_case.frame_rows[0]) begin
          east_ended++;
        end
      end

      if (west_bnd_valid && west_bnd_ready && west_offer_frame.size() > 0) begin
        int frame;
        bit pairing;
        frame = west_offer_frame.pop_front();
        pairing = west_offer_pairing.pop_front();
        if (west_bnd_data[23:22] == 2'd2) begin
          west_frames++;
          west_row = 0;
          west_row_reported = 1'b0;
          if (link_sofs < frame + 1 || east_ended < frame) begin
            link_error($sformatf("first-row record of frame %0d taken before the grower can begin that frame (%0d frames admitted, %0d whose last east record has left)",
                                 frame, link_sofs, east_ended));
          end
        end else if (west_bnd_data[23:22] == 2'd1) begin
          west_row++;
          if (pairing && !west_row_reported
              && !(east_frames > west_frames || (east_frames == west_frames && east_rows >= west_row))) begin
            west_row_reported = 1'b1;
            link_error($sformatf("west record of row %0d of frame %0d taken before the local record of that row (east_bnd has sent %0d first-row records and %0d rows since the last)",
                                 west_row, frame, east_frames, east_rows));
          end
        end
      end
    end
  end

  // frame is counted from the start of the scenario, across a core reset inside it
  task automatic west_record(input logic [23:0] record, input int frame, input bit pairing);
    west_offer_frame.push_back(frame);
    west_offer_pairing.push_back(pairing);
    u_west_bnd.send(record, 1'b1);
    west_taken++;
  endtask

  function automatic int west_first(input int case_frame);
    int seen;
    seen = -1;
    for (int i = 0; i < u_case.west_bnd_count; i++) begin
      if (u_case.west_bnd[i][23:22] == 2'd2) begin
        seen++;
        if (seen == case_frame) begin
          return i;
        end
      end
    end
    return -1;
  endfunction

  task automatic west_rows(input int case_frame, input int frame, input bit pairing, input int first, input int last);
    for (int row = first; row <= last; row++) begin
      west_record(u_case.west_bnd[west_first(case_frame) + row][23:0], frame, pairing);
    end
  endtask

  task automatic feed_frame(input int case_frame);
    for (int i = 0; i < COLUMNS * u_case.frame_rows[case_frame]; i++) begin
      u_depth.send({i == 0, u_case.pixel(0, u_case.frame_start[case_frame] + i)}, 1'b1);
    end
  endtask

  // words of our strip for one frame of the case, numbered as the given frame since the last core reset
  task automatic expect_frame(input int case_frame, input int frame, input bit pairs);
    bit keep;
    int seen;
    keep = 1'b0;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      entry = u_case.expect_res[i][39:0];
      if (entry[31]) begin
        keep = int'(entry[39:36]) == int'(holding_chain) && entry[30:28] != 3'd3 && int'(entry[25:20]) == case_frame
               && (pairs || entry[30:28] != 3'd1);
        entry[25:20] = 6'(frame);
      end
      if (keep) begin
        u_east_res.expect_word(int'(entry[39:36]), int'(entry[35:32]), entry[31:0]);
      end
    end
    seen = -1;
    for (int i = 0; i < u_case.bnd_count; i++) begin
      logic [23:0] record;
      record = u_case.expect_bnd[i][23:0];
      if (record[23:22] == 2'd2) begin
        seen++;
      end
      if (record[23:22] != 2'd3 && seen == case_frame) begin
        u_east_bnd.expect_record(record);
      end
    end
  endtask

  function automatic logic [31:0] link_ctrl(input bit pairing);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_frame(i) == 0 && u_case.setup_strip(i) == 0 && u_case.setup_address(i) == ADDRESS_CTRL) begin
        value = u_case.setup_data(i);
      end
    end
    value[1] = pairing;
    return value;
  endfunction

  task automatic link_configure(input bit pairing);
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_frame(i) == 0 && u_case.setup_strip(i) == 0) begin
        logic [31:0] value;
        value = u_case.setup_data(i);
        if (u_case.setup_address(i) == ADDRESS_CTRL) begin
          value = link_ctrl(pairing);
        end
        register_write(u_case.setup_address(i), value);
      end
    end
    wait_commit_done();
  endtask

  task automatic link_begin(input string title);
    $display("link: %s", title);
    u_east_res.clear();
    u_east_bnd.clear();
    link_sofs = 0;
    east_frames = 0;
    east_rows = 0;
    east_ended = 0;
    west_frames = 0;
    west_row = 0;
    west_offer_frame.delete();
    west_offer_pairing.delete();
    west_taken = 0;
    link_go = 1'b0;
    link_checking = 1'b1;
  endtask

  task automatic drain_expected();
    longint start;
    start = cycle;
    while ((u_east_res.pending() > 0 || u_east_bnd.pending() > 0) && cycle - start < 2000) begin
      @(posedge clk);
    end
    u_east_res.report_pending();
    u_east_bnd.report_pending();
    u_east_res.clear();
    u_east_bnd.clear();
  endtask

  task automatic link_end();
    drain_expected();
    link_checking = 1'b0;
  endtask

  // bounded waits, which give up well inside the watchdog so that the later scenarios still run
  function automatic int link_count(input int which);
    case (which)
      0: return link_sofs;
      1: return west_taken;
      default: return east_frames;
    endcase
  endfunction

  // which: 0 frames admitted, 1 west records taken, 2 east first-row records
  task automatic await_count(input string what, input int which, input int count);
    while (link_count(which) < count && cycle - last_activity < 20000) begin
      @(posedge clk);
    end
    if (link_count(which) < count) begin
      link_error($sformatf("%s: stuck at %0d of %0d, no port moved for 20000 cycles", what, link_count(which), count));
    end
  endtask

  task automatic await_frame_count(input int sofs, input int count, input string what);
    logic [31:0] value;
    await_count({what, ", frames admitted"}, 0, sofs);
    value = '0;
    while (int'(value[15:0]) < count && cycle - last_activity < 20000) begin
      u_ahb.read(ADDRESS_FRAME_COUNT, value);
    end
    if (int'(value[15:0]) < count) begin
      link_error($sformatf("%s: FRAME_COUNT reads %0d, expected %0d, and no port moved for 20000 cycles", what,
                           value[15:0], count));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    repeat (20) begin
      @(posedge hclk);
    end
    u_ahb.read(address, value);
    if (value !== expected) begin
      link_error($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic await_configured();
    logic [31:0] value;
    repeat (20) begin
      @(posedge hclk);
    end
    value = '0;
    for (int poll = 0; poll < 200 && !value[0]; poll++) begin
      u_ahb.read(ADDRESS_STATUS, value);
    end
    if (!value[0]) begin
      link_error("CORE_CONFIGURED not set after the core reset");
    end
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (low_cycles) begin
      @(negedge clk);
    end
    u_east_res.restart_due = 1'b1;
    u_east_res.restart_chain = holding_chain;
    u_east_bnd.restart_due = 1'b1;
    rst_n <= 1'b1;
  endtask

  // agents left blocked by a failed scenario are ended in the reset and their words withdrawn, so that the next
  // scenario starts clean
  task automatic link_restart();
    @(negedge clk);
    rst_n <= 1'b0;
    foreach (link_agents[k]) begin
      if (link_agents[k].status() != process::FINISHED) begin
        link_agents[k].kill();
      end
    end
    link_agents.delete();
    u_depth.offered = 1'b0;
    u_west_bnd.offered = 1'b0;
    pulse_core_reset(8);
    await_configured();
  endtask

  // first-row record of frame 1 offered while frame 0 runs, then a core reset between the frames
  task automatic link_first_row_across_reset();
    int rows;
    int low_cycles;
    link_begin("first-row record of the next frame across a core reset, PAIR_EN 1");
    link_configure(1'b1);
    expect_frame(0, 0, 1'b1);
    rows = u_case.frame_rows[0];
    fork
      begin
        link_agents.push_back(process::self());
        repeat (100) begin
          @(posedge clk);
        end
        feed_frame(0);
      end
      begin
        // every record is offered as soon as the one before is taken, the first before the sof
        link_agents.push_back(process::self());
        west_rows(0, 0, 1'b1, 0, rows - 1);
        west_record(u_case.west_bnd[west_first(1)][23:0], 1, 1'b1);
        wait (link_sofs >= 2);
        west_rows(1, 1, 1'b1, 1, u_case.frame_rows[1] - 1);
      end
    join_none
    await_frame_count(1, 1, "frame 0");

    // FRAME_COUNT moves before the last region table packet has left, which the reset would cut
    drain_expected();
    low_cycles = $urandom_range(30, 1);
    $display("link: core reset of %0d cycles at cycle %0d, %0d west records taken", low_cycles, cycle, west_taken);
    pulse_core_reset(low_cycles);
    expect_frame(1, 0, 1'b1);
    await_configured();
    fork
      begin
        link_agents.push_back(process::self());
        feed_frame(1);
      end
    join_none
    await_frame_count(2, 1, "frame 1 after the core reset");
    if (west_taken != rows + u_case.frame_rows[1]) begin
      link_error($sformatf("%0d west records taken over both frames, expected %0d", west_taken,
                           rows + u_case.frame_rows[1]));
    end
    expect_register(ADDRESS_LOST_LINKS, 32'd0, "LOST_LINKS");
    link_end();
  endtask

  // frame 0 with PAIR_EN 0, frame 1 with PAIR_EN 1, and frame 1's west records offered during frame 0
  task automatic link_pairing_from_frame_one();
    int rows;
    link_begin("PAIR_EN 0 in frame 0 and 1 in frame 1");
    link_configure(1'b0);
    expect_frame(0, 0, 1'b0);
    expect_frame(1, 1, 1'b1);
    rows = u_case.frame_rows[0];
    fork
      begin
        link_agents.push_back(process::self());
        feed_frame(0);
        wait (link_go);
        feed_frame(1);
      end
      begin
        link_agents.push_back(process::self());
        wait (link_sofs >= 1);
        west_rows(0, 0, 1'b0, 0, rows - 1);
        while (east_frames < 1 || east_rows < u_case.frame_rows[0] - 2) begin
          @(posedge clk);
        end
        $display("link: frame 1 west records offered at cycle %0d", cycle);
        west_rows(1, 1, 1'b1, 0, u_case.frame_rows[1] - 1);
      end
    join_none
    await_count("frame 0 admitted", 0, 1);
    register_write(ADDRESS_CTRL, link_ctrl(1'b1));
    register_write(ADDRESS_COMMIT, 32'd0);
    wait_commit_done();
    link_go = 1'b1;
    await_frame_count(2, 2, "frame 1");
    if (west_taken != rows + u_case.frame_rows[1]) begin
      link_error($sformatf("%0d west records taken over both frames, expected %0d", west_taken,
                           rows + u_case.frame_rows[1]));
    end
    expect_register(ADDRESS_LOST_LINKS, 32'd0, "LOST_LINKS");
    link_end();
  endtask

  // PAIR_EN 0 in both frames, a restart record between them and another before frame 1's records
  task automatic link_restarts_without_pairing();
    int rows;
    int offered;
    int taken;
    link_begin("restart records with PAIR_EN 0");
    link_configure(1'b0);
    expect_frame(0, 0, 1'b0);
    expect_frame(1, 1, 1'b0);
    rows = u_case.frame_rows[0];
    fork
      begin
        link_agents.push_back(process::self());
        feed_frame(0);
        wait (link_go);
        feed_frame(1);
      end
      begin
        link_agents.push_back(process::self());
        wait (link_sofs >= 1);
        west_rows(0, 0, 1'b0, 0, rows - 1);
      end
    join_none
    await_frame_count(1, 1, "frame 0");
    await_count("west records of frame 0", 1, rows);

    fork
      begin
        link_agents.push_back(process::self());
        west_record(RESTART_RECORD, 1, 1'b0);
        link_go = 1'b1;
      end
    join_none
    await_count("restart record between frames", 1, rows + 1);

    // frame 1's records once the grower is in frame 1, so that none is due to wait
    await_count("east first-row record of frame 1", 2, 2);
    offered = 1 + u_case.frame_rows[1];
    fork
      begin
        link_agents.push_back(process::self());
        west_record(RESTART_RECORD, 1, 1'b0);
        west_rows(1, 1, 1'b0, 0, u_case.frame_rows[1] - 1);
      end
    join_none
    await_frame_count(2, 2, "frame 1");
    taken = west_taken - rows - 1;
    if (taken != offered) begin
      link_error($sformatf("%0d of the %0d west records offered in frame 1 still untaken when it ended",
                           offered - taken, offered));
    end
    expect_register(ADDRESS_LOST_LINKS, 32'd0, "LOST_LINKS");
    link_end();
  endtask

  task automatic run_link();
    link_first_row_across_reset();
    link_restart();
    link_pairing_from_frame_one();
    link_restart();
    link_restarts_without_pairing();
  endtask

  // restart records at the east port, with their counts of dropped frames
  logic [23:0] east_restarts[$];

  always @(posedge clk) begin
    if (rst_n && east_bnd_valid && east_bnd_ready && east_bnd_data[23:22] == 2'd3) begin
      east_restarts.push_back(east_bnd_data);
    end
  end

  task automatic counted_reset(input string name, input logic [23:0] expected);
    int seen;
    int low_cycles;
    longint start;
    seen = east_restarts.size();
    low_cycles = $urandom_range(8, 2);
    @(negedge clk);
    $display("%s core reset at cycle %0d for %0d cycles, %0d first-row records sent", name, cycle, low_cycles,
             east_first_rows);
    rst_n <= 1'b0;
    repeat (low_cycles) begin
      @(negedge clk);
    end
    u_east_res.restart_due = 1'b1;
    u_east_res.restart_chain = holding_chain;
    rst_n <= 1'b1;
    start = cycle;
    while (east_restarts.size() == seen && cycle - start < 5000) begin
      @(posedge clk);
    end
    if (east_restarts.size() == seen) begin
      report($sformatf("no restart record after the %s core reset", name));
    end else if (east_restarts[seen] !== expected) begin
      report($sformatf("restart record %06h after the %s core reset, expected %06h", east_restarts[seen], name,
                       expected));
    end
    await_configured();
  endtask

  task automatic await_own_frames(input int count, input string what);
    logic [31:0] value;
    value = '0;
    while (int'(value[15:0]) < count && cycle - last_activity < 20000) begin
      u_ahb.read(ADDRESS_FRAME_COUNT, value);
    end
    if (int'(value[15:0]) != count) begin
      report($sformatf("%s: FRAME_COUNT reads %0d, expected %0d", what, value[15:0], count));
    end
    drain();
  endtask

  // Frame A is dropped by a core reset after its sof and before its first-row record leaves, frames B to E run,
  // and a second core reset comes between frames. The first restart record counts frame A and the second
  // counts nothing, since frame A has been reported already. Frame F then runs as the first frame again.
  task automatic run_second_reset();
    int pixels;
    if (!setup_only_at_first_frame() || u_case.west_res_count > 0 || u_case.west_bnd_count > 0
        || link_ctrl(1'b0) !== 32'd1) begin
      report("second_reset needs a case set up before frame 0, without west traffic, whose CTRL streams points");
      return;
    end
    link_configure(1'b0);

    // frame A
    u_east_res.checking = 1'b0;
    u_east_bnd.checking = 1'b0;
    pixels = $urandom_range(2 * COLUMNS - 1, 1);
    for (int i = 0; i < pixels; i++) begin
      u_depth.send({i == 0, u_case.pixel(0, u_case.frame_start[0] + i)}, 1'b1);
    end
    if (east_first_rows != 0) begin
      report("the first-row record of frame A left before the core reset");
    end
    counted_reset("first", 24'hC00001);

    // frames B to E
    u_east_res.clear();
    u_east_bnd.clear();
    for (int k = 1; k <= 4; k++) begin
      expect_frame(k % u_case.frames, k - 1, 1'b0);
    end
    u_east_res.checking = 1'b1;
    u_east_bnd.checking = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      feed_frame(k % u_case.frames);
    end
    await_own_frames(4, "frames B to E");
    if (east_first_rows != 4) begin
      report($sformatf("%0d first-row records sent east, expected those of frames B to E", east_first_rows));
    end

    // frame F after the second reset
    u_east_bnd.checking = 1'b0;
    counted_reset("second", 24'hC00000);
    expect_frame(5 % u_case.frames, 0, 1'b0);
    u_east_bnd.checking = 1'b1;
    feed_frame(5 % u_case.frames);
    await_own_frames(1, "frame F");
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case_name = test;
    void'($value$plusargs("case=%s", case_name));
    u_case.load({"tests/cases/", case_name});
    watchdog_cycles = 400000 + 60 * longint'(u_case.pixels) * (test == "core_reset" ? 4 : 1);
    if (u_case.errors == 0 && u_case.strips != 1) begin
      report("the macro bench needs a case of one strip");
    end
    if (u_case.errors == 0 && errors == 0) begin
      load_expectations(1'b0, 0);
      power_up();
      case (test)
        "workload": run_workload();
        "stalls": run_stalls();
        "config": run_config();
        "core_reset": run_core_reset();
        "fabric_reset": run_fabric_reset();
        "chain": run_chain();
        "early_sof": run_early_sof();
        "link": run_link();
        "second_reset": run_second_reset();
        "labels", "depths", "rotate", "invalid_window": run_frames();
        default: report({"unknown test ", test});
      endcase
    end
    u_east_res.report_pending();
    u_east_bnd.report_pending();
    errors += u_case.errors + u_ahb.errors + u_east_res.errors + u_east_bnd.errors;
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
