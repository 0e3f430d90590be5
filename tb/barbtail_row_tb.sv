`timescale 1ns/1ps

module barbtail_row_tb;

  localparam int STRIPS = 4;
  localparam int COLUMNS = 262;
  localparam int KEYS = 32;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_DEPTH_STEP = 12'h020;
  localparam logic [11:0] ADDRESS_FRAME_COUNT = 12'h080;
  localparam logic [11:0] ADDRESS_LOST_LINKS = 12'h084;
  localparam logic [11:0] ADDRESS_DROPPED_POINTS = 12'h088;
  localparam logic [11:0] ADDRESS_EARLY_SOFS = 12'h08C;
  localparam logic [31:0] DEPTH_STEP_RESET = 32'h32;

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
  int edges_since_release[STRIPS] = '{default: 0};
  int reset_strip = -1;
  int resets_done = 0;
  int cut_strip = -1;
  int west_lost_links = 0;
  int open_frames = 1 << 30;
  longint pause_at[STRIPS] = '{default: -1};
  int pause_cycles[STRIPS] = '{default: 0};

  // one camera for all strips: it runs at most camera_lead pixels ahead of the slowest strip
  bit coupled = 1'b0;
  int camera_percent = 100;
  int camera_lead = 4;
  longint produced = 0;

  // expected words of the first frame, per (strip, type) of the east result chain
  int first_frame_words[KEYS] = '{default: 0};
  int later_words[KEYS] = '{default: 0};

  // the rejoin run: the east neighbour of the reset strip, and its pair words of frame 1, which are checked
  // apart from the result monitor because a lost link may take them
  int neighbour = -1;
  bit link_counted = 1'b0;
  logic [31:0] rejoin_pairs[$];
  logic [31:0] rejoin_pairs_taken[$];
  bit rejoin_packet = 1'b0;
  int rejoin_left = 0;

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

  // Port rules, judged at rising clk edges. Every reset falls between two edges, so the sample at an
  // edge with rst_n low is taken after the reset has acted. The synchronizer keeps the core in reset for
  // the first two edges after rst_n rises.
  always @(posedge clk) begin
    for (int s = 0; s < STRIPS; s++) begin
      bit held;
      held = powered && (!rst_n[s] || edges_since_release[s] < 2);
      if (held && depth_ready[s]) begin
        report($sformatf("depth_ready of strip %0d during its core reset or the two cycles after", s));
      end
      if (held && s == 0 && (west_bnd_ready || west_res_ready)) begin
        report("west ready of strip 0 during its core reset or the two cycles after");
      end
      if (held && s == STRIPS - 1 && (east_bnd_valid || east_res_valid)) begin
        report("east valid of strip 3 during its core reset or the two cycles after");
      end
      if (!rst_n[s]) begin
        edges_since_release[s] <= 0;
      end else if (edges_since_release[s] < 2) begin
        edges_since_release[s] <= edges_since_release[s] + 1;
      end
      if (rst_n[s] && depth_valid[s] && depth_ready[s] && depth_sof[s]) begin
        sof_cycles[s].push_back(cycle);
      end
    end
    if ((depth_valid & depth_ready) != '0 || (east_res_valid && east_res_ready)
        || (east_bnd_valid && east_bnd_ready) || (west_res_valid && west_res_ready)
        || (west_bnd_valid && west_bnd_ready)) begin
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

  function automatic bit rejoin_header(input logic [31:0] word);
    return word[31] && word[30:28] == 3'd1 && int'(word[27:26]) == neighbour && word[25:20] == 6'd1;
  endfunction

  // the result monitor is kept from comparing a word of those packets by lowering its checking flag at the
  // falling edge before the word is taken
  always @(negedge clk) begin
    if (neighbour >= 0) begin
      u_east_res.checking = !(east_res_valid && (east_res_data[31] ? rejoin_header(east_res_data)
                                                                    : rejoin_packet && rejoin_left > 0));
    end
  end

  always @(posedge clk) begin
    if (neighbour >= 0 && east_res_valid && east_res_ready) begin
      if (east_res_data[31]) begin
        rejoin_packet = rejoin_header(east_res_data);
        rejoin_left = int'(east_res_data[4:0]);
      end else if (rejoin_left > 0) begin
        rejoin_left--;
        if (rejoin_packet) begin
          rejoin_pairs_taken.push_back(east_res_data);
        end
      end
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

  // a COMMIT and, in the next address phase, a read of COMMIT_PENDING
  task automatic strip_commit(input int strip, input logic [31:0] value, output logic [31:0] pending);
    logic [11:0] address[$];
    logic write[$];
    logic [31:0] data[$];
    logic [31:0] result[$];
    address = '{ADDRESS_COMMIT, ADDRESS_COMMIT};
    write = '{1'b1, 1'b0};
    data = '{value, 32'd0};
    case (strip)
      0: begin
        g_strip[0].u_ahb.claim();
        g_strip[0].u_ahb.sequence_now(address, write, data, result);
      end
      1: begin
        g_strip[1].u_ahb.claim();
        g_strip[1].u_ahb.sequence_now(address, write, data, result);
      end
      2: begin
        g_strip[2].u_ahb.claim();
        g_strip[2].u_ahb.sequence_now(address, write, data, result);
      end
      default: begin
        g_strip[3].u_ahb.claim();
        g_strip[3].u_ahb.sequence_now(address, write, data, result);
      end
    endcase
    pending = result[1];
  endtask

  task automatic strip_send(input int strip, input logic [16:0] value, input bit no_gap);
    case (strip)
      0: g_strip[0].u_depth.send(value, no_gap);
      1: g_strip[1].u_depth.send(value, no_gap);
      2: g_strip[2].u_depth.send(value, no_gap);
      default: g_strip[3].u_depth.send(value, no_gap);
    endcase
  endtask

  task automatic strip_gaps(input int strip, input int percent);
    case (strip)
      0: g_strip[0].u_depth.gap_percent = percent;
      1: g_strip[1].u_depth.gap_percent = percent;
      2: g_strip[2].u_depth.gap_percent = percent;
      default: g_strip[3].u_depth.gap_percent = percent;
    endcase
  endtask

  task automatic apply_setup(input int strip, input int frame);
    bit committed;
    logic [31:0] value;
    int polls;
    committed = 1'b0;
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_frame(i) == frame && u_case.setup_strip(i) == strip) begin
        if (u_case.setup_address(i) == ADDRESS_COMMIT) begin
          strip_commit(strip, u_case.setup_data(i), value);
          if (!value[0]) begin
            report($sformatf("COMMIT_PENDING of strip %0d reads 0 right after a COMMIT", strip));
          end
          committed = 1'b1;
        end else begin
          strip_write(strip, u_case.setup_address(i), u_case.setup_data(i));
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
        for (int f = 0; f < u_case.strip_frames[strip]; f++) begin
          wait (frames_admitted[strip] >= f);
          apply_setup(strip, f);
          frame_ready[strip] = f;
        end
      end
      begin
        for (int f = 0; f < u_case.strip_frames[strip]; f++) begin
          wait (frame_ready[strip] >= f && open_frames > f);
          for (int i = 0; i < COLUMNS * u_case.frame_rows[f]; i++) begin
            wait (!coupled || produced > pixels_sent[strip]);
            if (pixels_sent[strip] == pause_at[strip]) begin
              repeat (pause_cycles[strip]) begin
                @(negedge clk);
              end
            end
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

  // the west neighbour of strip 0: a record after a first-row record may only be taken once strip 0 has
  // begun that frame, because the first-row record is not taken before then
  task automatic send_west_bnd();
    int first_rows;
    first_rows = 0;
    for (int i = 0; i < u_case.west_bnd_count; i++) begin
      logic [23:0] record;
      record = u_case.west_bnd[i][23:0];
      u_west_bnd.send(record);
      if (i > 0 && u_case.west_bnd[i - 1][23:22] == 2'd2 && sof_cycles[0].size() < first_rows) begin
        report($sformatf("west record %0d taken before strip 0 began frame %0d", i, first_rows - 1));
      end
      if (record[23:22] == 2'd2) begin
        first_rows++;
      end
    end
  endtask

  task automatic send_west_res();
    for (int i = 0; i < u_case.west_res_count; i++) begin
      u_west_res.send(u_case.west_res[i][31:0]);
    end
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

  // words of the first frame per (strip, type): the power-up restart headers, and the packets of frame 0
  // that a strip sends before a restart header of its own
  task automatic count_first_frame();
    bit restarted[STRIPS];
    bit first;
    restarted = '{default: 1'b0};
    first = 1'b1;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      int strip;
      int key;
      entry = u_case.expect_res[i][39:0];
      strip = int'(entry[39:36]);
      key = strip * 8 + int'(entry[35:32]);
      if (entry[31]) begin
        if (entry[30:28] == 3'd3 && strip != 0) begin
          restarted[strip] = 1'b1;
        end
        first = entry[30:28] == 3'd3 ? strip == 0 : !restarted[strip] && entry[25:20] == 6'd0;
      end
      if (first) begin
        first_frame_words[key]++;
      end else begin
        later_words[key]++;
      end
    end
  endtask

  function automatic bit first_frame_received();
    for (int key = 0; key < KEYS; key++) begin
      if (u_east_res.expected[key].size() > later_words[key]) begin
        return 1'b0;
      end
    end
    return u_east_bnd.records > u_case.frame_rows[0];
  endfunction

  task automatic load_records();
    u_east_bnd.clear();
    for (int i = 0; i < u_case.bnd_count; i++) begin
      u_east_bnd.expect_record(u_case.expect_bnd[i][23:0]);
    end
  endtask

  task automatic play_all();
    fork
      send_west_bnd();
      send_west_res();
    join_none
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

  // register values as the case gives them, after the resets of reset_strip in mid-frame: its counters
  // restart with each reset, and its east neighbour counts one lost link for each
  function automatic bit expected_register(input int strip, input logic [11:0] address, inout logic [31:0] value);
    if (link_counted && strip == neighbour && address == ADDRESS_LOST_LINKS) begin
      value = value + 32'd1;
    end
    if (link_counted && strip == neighbour && address == ADDRESS_STATUS) begin
      value = value | 32'h8;
    end
    if (west_lost_links > 0 && strip == 0 && address == ADDRESS_LOST_LINKS) begin
      value = value + 32'(west_lost_links);
    end
    if (west_lost_links > 0 && strip == 0 && address == ADDRESS_STATUS) begin
      value = value | 32'h8;
    end
    if (address == ADDRESS_FRAME_COUNT && strip == cut_strip) begin
      value = value - 32'd2;
    end
    if (reset_strip < 0) begin
      return 1'b1;
    end
    if (address == ADDRESS_FRAME_COUNT && strip == reset_strip) begin
      value = value - 32'(resets_done);
    end
    if (address == ADDRESS_LOST_LINKS && strip == reset_strip + 1) begin
      value = value + 32'(resets_done);
    end
    if (address == ADDRESS_STATUS && strip == reset_strip + 1 && resets_done > 0) begin
      value = value | 32'h8;
    end
    return !(address == ADDRESS_DROPPED_POINTS && strip == reset_strip);
  endfunction

  // Every register is read twice, so that a read that changes a register shows. A fabric reset of every
  // strip then clears the staged registers and the sticky bits, which the mirrored counters set again.
  task automatic check_registers();
    logic [31:0] counters[STRIPS][3];
    counters = '{default: '{default: '0}};
    repeat (40) begin
      @(posedge hclk);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < u_case.register_count; i++) begin
        int strip;
        logic [11:0] address;
        logic [31:0] expected;
        logic [31:0] value;
        strip = int'(u_case.expect_regs[i][47:44]);
        address = u_case.expect_regs[i][43:32];
        expected = u_case.expect_regs[i][31:0];
        strip_read(strip, address, value);
        if (expected_register(strip, address, expected) && value !== expected) begin
          report($sformatf("strip %0d register %03h reads %08h, expected %08h", strip, address, value, expected));
        end
        case (address)
          ADDRESS_DROPPED_POINTS: counters[strip][0] = value;
          ADDRESS_EARLY_SOFS: counters[strip][1] = value;
          ADDRESS_LOST_LINKS: counters[strip][2] = value;
          default: ;
        endcase
      end
    end

    @(negedge hclk);
    hresetn <= '0;
    repeat (4) begin
      @(negedge hclk);
    end
    hresetn <= '1;
    repeat (40) begin
      @(posedge hclk);
    end
    for (int s = 0; s < STRIPS; s++) begin
      logic [31:0] expected;
      logic [31:0] value;
      expected = {28'd0, counters[s][2] != '0, counters[s][1] != '0, counters[s][0] != '0, 1'b1};
      strip_read(s, ADDRESS_STATUS, value);
      if (value !== expected) begin
        report($sformatf("strip %0d STATUS reads %08h after a fabric reset, expected %08h", s, value, expected));
      end
      strip_read(s, ADDRESS_LOST_LINKS, value);
      if (value !== counters[s][2]) begin
        report($sformatf("strip %0d LOST_LINKS reads %08h after a fabric reset, expected %08h", s, value,
                         counters[s][2]));
      end
      strip_read(s, ADDRESS_DEPTH_STEP, value);
      if (value !== DEPTH_STEP_RESET) begin
        report($sformatf("strip %0d DEPTH_STEP reads %08h after a fabric reset", s, value));
      end
      strip_read(s, ADDRESS_COMMIT, value);
      if (value !== 32'd0) begin
        report($sformatf("strip %0d COMMIT reads %08h after a fabric reset", s, value));
      end
    end
  endtask

  // Power-up. The resets start released and fall at the third falling edge, when every synchronizer output
  // is high, because a synchronizer that starts low gives its core no reset edge, and flip-flops on a gated
  // clock would then keep their random start. The core resets are released in a random order before any
  // strip is given a frame.
  task automatic power_up(input int trials, input bit together);
    int order[STRIPS];
    int delay[STRIPS];
    u_east_res.armed = 1'b0;
    u_east_bnd.armed = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n = '0;
    hresetn = '0;
    powered = 1'b1;
    repeat (6) begin
      @(negedge hclk);
    end
    hresetn <= '1;
    for (int k = 0; k < trials; k++) begin
      release_together(4 + k);
    end
    u_east_res.armed = 1'b1;
    u_east_bnd.armed = 1'b1;
    repeat (3) begin
      @(negedge clk);
    end
    for (int s = 0; s < STRIPS; s++) begin
      order[s] = s;
      delay[s] = together ? 0 : $urandom_range(24, 0);
    end
    order.shuffle();
    for (int k = 0; k < STRIPS; k++) begin
      repeat (k == 0 ? 0 : delay[k]) begin
        @(negedge clk);
      end
      rst_n[order[k]] <= 1'b1;
      $display("strip %0d leaves its core reset at cycle %0d", order[k], cycle);
    end

    // one restart header from every strip, and the restart record of the last
    while ((u_east_res.words < STRIPS || u_east_bnd.records < 1) && cycle < 5000) begin
      @(posedge clk);
    end
    if (u_east_res.words < STRIPS || u_east_bnd.records < 1) begin
      report("restart headers or restart record missing after power-up");
    end
  endtask

  // The four cores are released together, so each must raise depth_ready in the same cycle. Copies of the
  // configuration arrive all through the reset, and one that lands in the cycle after a core leaves reset
  // shows a synchronizer that is one stage short.
  task automatic release_together(input int held);
    longint raised[STRIPS];
    longint start;
    bit waiting;
    raised = '{default: -1};
    repeat (held) begin
      @(negedge clk);
    end
    rst_n <= '1;
    start = cycle;
    waiting = 1'b1;
    while (waiting && cycle - start < 300) begin
      @(posedge clk);
      waiting = 1'b0;
      for (int s = 0; s < STRIPS; s++) begin
        if (depth_ready[s] && raised[s] < 0) begin
          raised[s] = cycle;
        end
        waiting = waiting || raised[s] < 0;
      end
    end
    if (raised[0] < 0) begin
      report($sformatf("after %0d cycles of core reset, no depth_ready within 300 cycles", held));
    end
    for (int s = 1; s < STRIPS; s++) begin
      if (raised[s] != raised[0]) begin
        report($sformatf("after %0d cycles of core reset, depth_ready of strips 0 to 3 rises at %0d, %0d, %0d, %0d",
                         held, raised[0], raised[1], raised[2], raised[3]));
        break;
      end
    end
    @(negedge clk);
    rst_n <= '0;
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
    strip_gaps(0, 10);
    strip_gaps(1, 30);
    strip_gaps(2, 5);
    strip_gaps(3, 20);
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

  task automatic run_labels();
    for (int s = 0; s < STRIPS; s++) begin
      strip_gaps(s, 5 * s);
    end
    u_east_res.ready_percent = 90;
    run_frames();
  endtask

  // Every strip has the same pixels and settings and leaves reset in the same cycle, so each admits every
  // frame in the same cycle
  task automatic run_lockstep();
    run_frames();
    for (int f = 0; f < u_case.frames; f++) begin
      for (int s = 1; s < STRIPS; s++) begin
        if (sof_cycles[s].size() <= f || sof_cycles[0].size() <= f || sof_cycles[s][f] != sof_cycles[0][f]) begin
          report($sformatf("strip %0d does not admit frame %0d in the cycle of strip 0", s, f));
        end
      end
    end
  endtask

  // long stops of every ready that the bench drives, and of each depth stream in turn, so that a strip
  // falls rows behind its neighbours. The west neighbour of strip 0 sends records and packets meanwhile.
  task automatic run_stalls();
    for (int s = 0; s < STRIPS; s++) begin
      strip_gaps(s, 15);
    end
    u_west_bnd.gap_percent = 40;
    u_west_res.gap_percent = 50;
    pause_at[3] = 2 * COLUMNS;
    pause_cycles[3] = 5000;
    pause_at[0] = u_case.frame_start[1] + 2 * COLUMNS;
    pause_cycles[0] = 3000;
    fork
      run_frames();
      begin
        while (powered) begin
          u_east_res.ready_percent = 0;
          u_east_bnd.ready_percent = 0;
          repeat ($urandom_range(1500, 300)) begin
            @(posedge clk);
          end
          u_east_res.ready_percent = 60;
          u_east_bnd.ready_percent = 50;
          repeat ($urandom_range(3000, 1000)) begin
            @(posedge clk);
          end
        end
      end
    join_any
    disable fork;
  endtask

  // the west neighbour of strip 0 lost camera frame 0 to a reset before its first-row record left, so a second
  // restart record counts that frame and its records of frame 1 follow
  task automatic send_west_restart();
    int first_rows;
    u_west_bnd.send(u_case.west_bnd[0][23:0]);
    u_west_bnd.send({2'd3, 16'd0, 6'd1});
    first_rows = 0;
    for (int i = 1; i < u_case.west_bnd_count; i++) begin
      logic [23:0] record;
      record = u_case.west_bnd[i][23:0];
      if (record[23:22] == 2'd2) begin
        first_rows++;
      end
      if (first_rows >= 2) begin
        u_west_bnd.send(record);
        if (record[23:22] == 2'd2 && sof_cycles[0].size() < first_rows) begin
          report($sformatf("west first-row record %0d taken before strip 0 began frame %0d", i, first_rows - 1));
        end
      end
    end
  endtask

  // expected words but the power-up restart headers, taken already, and the pairs of strip 0 in frame 0
  task automatic load_west_restart_expectations();
    bit left_out;
    u_east_res.clear();
    left_out = 1'b0;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      entry = u_case.expect_res[i][39:0];
      if (entry[31]) begin
        left_out = entry[30:28] == 3'd3 || (entry[39:36] == 4'd0 && entry[30:28] == 3'd1 && entry[25:20] == 6'd0);
      end
      if (!left_out) begin
        u_east_res.expect_word(int'(entry[39:36]), int'(entry[35:32]), entry[31:0]);
      end
    end
  endtask

  task automatic run_west_restart();
    if (u_case.frames < 2 || u_case.west_bnd_count == 0 || u_case.west_bnd[0][23:22] != 2'd3
        || !pair_enabled(0)) begin
      report("west_restart needs a case of two frames, west records after a restart record and PAIR_EN on strip 0");
      return;
    end
    west_lost_links = 1;
    load_west_restart_expectations();
    fork
      send_west_restart();
      send_west_res();
    join_none
    fork
      play(0);
      play(1);
      play(2);
      play(3);
    join
    drain();
    check_registers();
  endtask

  // reset one strip alone twice, in frames 0 and 1, while a point stream packet of strip 0 passes it
  task automatic run_reset();
    reset_strip = 1;
    void'($value$plusargs("strip=%d", reset_strip));
    if (reset_strip < 0 || reset_strip > 2 || u_case.frames < 3) begin
      report("reset needs a case of three frames or more and +strip=0, 1 or 2");
    end else begin
      fork
        play_all();
        begin
          reset_in_flight(0);
          reset_in_flight(1);
        end
      join
      drain();
      check_registers();
    end
  endtask

  task automatic reset_in_flight(input int frame);
    bit seen;
    longint threshold;
    threshold = u_case.frame_start[frame] + COLUMNS * (u_case.frame_rows[frame] - 2);
    wait (pixels_sent[0] >= threshold && pixels_sent[1] >= threshold && pixels_sent[2] >= threshold
          && pixels_sent[3] >= threshold);
    seen = 1'b0;
    while (!seen) begin
      @(posedge clk);
      seen = east_res_valid && east_res_ready && east_res_data[31] && east_res_data[30:28] == 3'd4
             && east_res_data[27:26] == 2'd0 && east_res_data[4:0] == 5'd16;
    end
    $display("strip %0d reset at cycle %0d in frame %0d, after header %08h", reset_strip, cycle, frame,
             east_res_data);
    @(negedge clk);
    rst_n[reset_strip] <= 1'b0;
    resets_done++;

    // the frame is lost in every strip, and the packet open at the east port belongs to it
    load_expectations(1'b1, frame + 1, reset_strip);
    for (int s = 0; s < STRIPS; s++) begin
      u_east_res.skip_below[s] = s == reset_strip ? 0 : frame + 1;
    end
    u_east_res.awaiting_restart[reset_strip] = 1'b1;
    u_east_res.skipping = 1'b1;
    repeat (12) begin
      @(negedge clk);
    end
    rst_n <= '1;
  endtask

  // Reset strip 1 between frames 0 and 1, after the row has sent everything of frame 0. Strip 2 ignores the
  // restart record between frames and pairs frame 1 with strip 1's first frame after the reset. The case gives
  // the expected words.
  task automatic run_restart();
    int strip;
    strip = 1;
    open_frames = 1;
    count_first_frame();
    fork
      play_all();
      begin
        wait (first_frame_received());
        @(negedge clk);
        $display("strip %0d reset between frames at cycle %0d", strip, cycle);
        rst_n[strip] <= 1'b0;
        repeat (12) begin
          @(negedge clk);
        end
        rst_n[strip] <= 1'b1;
        open_frames = 1 << 30;
      end
    join
    drain();
    check_registers();
  endtask

  function automatic bit pair_enabled(input int strip);
    for (int i = 0; i < u_case.setup_count; i++) begin
      if (u_case.setup_strip(i) == strip && u_case.setup_frame(i) == 0 && u_case.setup_address(i) == ADDRESS_CTRL) begin
        return u_case.setup_data(i)[1];
      end
    end
    return 1'b0;
  endfunction

  // The neighbour's pairs of frame 1 leave the result monitor, and the words per (strip, type) that come before
  // the reset are counted: the power-up restart headers and frame 0 of every strip. The reset strip's restart
  // header is the first restart header of its CHAIN_ID after a packet of its own, because every power-up header
  // carries 0.
  task automatic load_rejoin_expectations(input int strip);
    bit reset_seen;
    bit packet_seen;
    bit leading;
    bit diverted;
    if (neighbour >= 0) begin
      u_east_res.expected[neighbour * 8 + 1].delete();
    end
    rejoin_pairs.delete();
    first_frame_words = '{default: 0};
    later_words = '{default: 0};
    reset_seen = 1'b0;
    packet_seen = 1'b0;
    leading = 1'b1;
    diverted = 1'b0;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      int chain;
      int key;
      entry = u_case.expect_res[i][39:0];
      chain = int'(entry[39:36]);
      key = chain * 8 + int'(entry[35:32]);
      if (entry[31]) begin
        diverted = rejoin_header(entry[31:0]);
        if (entry[30:28] == 3'd3 && chain == strip && packet_seen && !reset_seen) begin
          reset_seen = 1'b1;
          leading = 1'b0;
        end else if (entry[30:28] == 3'd3) begin
          leading = 1'b1;
        end else begin
          leading = entry[25:20] == 6'd0 && !(chain == strip && reset_seen);
          packet_seen = packet_seen || chain == strip;
        end
      end
      if (diverted) begin
        if (!entry[31]) begin
          rejoin_pairs.push_back(entry[31:0]);
        end
        continue;
      end
      if (chain == neighbour && entry[35:32] == 4'd1) begin
        u_east_res.expect_word(chain, 1, entry[31:0]);
      end
      if (leading) begin
        first_frame_words[key]++;
      end else begin
        later_words[key]++;
      end
    end
  endtask

  task automatic wait_frame_counts(input int frames, input int strip, input int strip_frames);
    bit short;
    short = 1'b1;
    while (short) begin
      short = 1'b0;
      for (int s = 0; s < STRIPS; s++) begin
        logic [31:0] value;
        strip_read(s, ADDRESS_FRAME_COUNT, value);
        short = short || value != 32'(s == strip ? strip_frames : frames);
      end
      repeat (short ? 100 : 0) begin
        @(posedge hclk);
      end
    end
  endtask

  // Reset one strip alone between frames 0 and 1, once every strip has ended frame 0, under a shared readout
  // or with independent feeds. With PAIR_EN set, its east neighbour must pair frames 1 and 2 with the reset
  // strip's frames of the same camera frames, and every strip must end both without a further frame.
  task automatic run_rejoin();
    string feed;
    int strip;
    int held;
    logic [31:0] value;
    int polls;
    strip = 1;
    feed = "shared";
    void'($value$plusargs("strip=%d", strip));
    void'($value$plusargs("feed=%s", feed));
    if (strip < 0 || strip > 2 || u_case.frames != 3 || (feed != "shared" && feed != "independent")) begin
      report("rejoin needs a case of three frames, +strip=0, 1 or 2 and +feed=shared or independent");
      return;
    end
    neighbour = pair_enabled(strip + 1) ? strip + 1 : -1;
    coupled = feed == "shared";
    if (!coupled) begin
      for (int s = 0; s < STRIPS; s++) begin
        strip_gaps(s, $urandom_range(40, 0));
      end
      pause_at[strip] = u_case.frame_start[1];
      pause_cycles[strip] = 3000;
    end
    load_rejoin_expectations(strip);
    open_frames = 1;
    fork
      play_all();
      begin
        wait (first_frame_received());
        wait_frame_counts(1, strip, 1);
        held = $urandom_range(30, 1);
        @(negedge clk);
        $display("strip %0d reset between frames at cycle %0d for %0d cycles, %s feeds", strip, cycle, held, feed);
        rst_n[strip] <= 1'b0;
        repeat (held) begin
          @(negedge clk);
        end
        rst_n[strip] <= 1'b1;
        value = '0;
        polls = 0;
        while (!value[0] && polls < 200) begin
          strip_read(strip, ADDRESS_STATUS, value);
          polls++;
        end
        if (!value[0]) begin
          report($sformatf("CORE_CONFIGURED of strip %0d still 0 after its reset", strip));
        end
        open_frames = 1 << 30;
      end
    join
    wait_frame_counts(3, strip, 2);
    drain();

    // a link lost at the reset may take the neighbour's pairs of frame 1, or their tail, and nothing else
    if (neighbour >= 0) begin
      strip_read(neighbour, ADDRESS_LOST_LINKS, value);
      link_counted = value != 32'd0;
      $display("strip %0d: LOST_LINKS %0d, %0d of %0d pair words of frame 1", neighbour, value,
               rejoin_pairs_taken.size(), rejoin_pairs.size());
      if (rejoin_pairs_taken.size() > rejoin_pairs.size()
          || (!link_counted && rejoin_pairs_taken.size() != rejoin_pairs.size())) begin
        report($sformatf("strip %0d sends %0d pair words in frame 1, expected %0d", neighbour,
                         rejoin_pairs_taken.size(), rejoin_pairs.size()));
      end
      for (int i = 0; i < rejoin_pairs_taken.size() && i < rejoin_pairs.size(); i++) begin
        if (rejoin_pairs_taken[i] !== rejoin_pairs[i]) begin
          report($sformatf("strip %0d pair %0d of frame 1 is %08h, expected %08h", neighbour, i,
                           rejoin_pairs_taken[i], rejoin_pairs[i]));
        end
      end
    end
    check_registers();
  endtask

  // The cut strip's packets of frame 1 leave the expected words, its frames 2 and 3 are numbered 0 and 1, and
  // its restart header is due once more. The neighbour's pairs of frame 1 are kept apart as in the rejoin run.
  // The power-up restart headers have been taken already, so they are not loaded again.
  task automatic load_cut_expectations(input int strip);
    int frame;
    bit diverted;
    u_east_res.clear();
    rejoin_pairs.delete();
    later_words = '{default: 0};
    frame = -1;
    diverted = 1'b0;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      int chain;
      entry = u_case.expect_res[i][39:0];
      chain = int'(entry[39:36]);
      if (entry[31]) begin
        frame = entry[30:28] == 3'd3 ? -1 : int'(entry[25:20]);
        diverted = rejoin_header(entry[31:0]);
      end
      if (diverted) begin
        if (!entry[31]) begin
          rejoin_pairs.push_back(entry[31:0]);
        end
        continue;
      end
      if (frame < 0 || (chain == strip && frame == 1)) begin
        continue;
      end
      if (chain == strip && frame > 1 && entry[31]) begin
        entry[25:20] = 6'(frame - 2);
      end
      u_east_res.expect_word(chain, int'(entry[35:32]), entry[31:0]);
      if (frame > 0) begin
        later_words[chain * 8 + int'(entry[35:32])]++;
      end
    end
    u_east_res.expect_word(strip, 3, {1'b1, 3'd3, 2'(strip), 6'd0, 15'd0, 5'd0});
    later_words[strip * 8 + 3]++;
  endtask

  // Frame 0 ends in every strip, then frames 1 to 3 come from one readout without a pause. The strip's rst_n
  // falls for 1 to 30 cycles once it has taken +pixels pixels of frame 1, the sof pixel being the first, and
  // the readout goes on with the rest of the frame. The strip drops frame 1 and runs frames 2 and 3 as its
  // frames 0 and 1.
  task automatic run_cut();
    int strip;
    int pixels;
    int held;
    logic [31:0] value;
    strip = 1;
    pixels = 300;
    held = $urandom_range(30, 1);
    void'($value$plusargs("strip=%d", strip));
    void'($value$plusargs("pixels=%d", pixels));
    void'($value$plusargs("held=%d", held));
    if (strip < 0 || strip > 2 || u_case.frames != 4 || pixels < 1 || pixels > COLUMNS * u_case.frame_rows[1]
        || held < 1) begin
      report("cut needs a case of four frames, +strip=0, 1 or 2, +pixels within frame 1 and +held=1 or more");
      return;
    end
    neighbour = pair_enabled(strip + 1) ? strip + 1 : -1;
    cut_strip = strip;
    coupled = 1'b1;
    load_cut_expectations(strip);
    open_frames = 1;
    fork
      play_all();
      begin
        wait (first_frame_received());
        wait_frame_counts(1, -1, 1);
        open_frames = 1 << 30;
        wait (pixels_sent[strip] >= u_case.frame_start[1] + pixels);
        @(negedge clk);
        $display("strip %0d reset at cycle %0d for %0d cycles, %0d pixels into frame 1", strip, cycle, held,
                 pixels);
        rst_n[strip] <= 1'b0;
        repeat (held) begin
          @(negedge clk);
        end
        rst_n[strip] <= 1'b1;
      end
    join
    wait_frame_counts(4, strip, 2);
    drain();

    // the neighbour may lose its pairs of frame 1, or their tail, and nothing else
    if (neighbour >= 0) begin
      strip_read(neighbour, ADDRESS_LOST_LINKS, value);
      link_counted = value != 32'd0;
      $display("strip %0d: LOST_LINKS %0d, %0d of %0d pair words of frame 1", neighbour, value,
               rejoin_pairs_taken.size(), rejoin_pairs.size());
      if (rejoin_pairs_taken.size() > rejoin_pairs.size()
          || (!link_counted && rejoin_pairs_taken.size() != rejoin_pairs.size())) begin
        report($sformatf("strip %0d sends %0d pair words in frame 1, expected %0d", neighbour,
                         rejoin_pairs_taken.size(), rejoin_pairs.size()));
      end
      for (int i = 0; i < rejoin_pairs_taken.size() && i < rejoin_pairs.size(); i++) begin
        if (rejoin_pairs_taken[i] !== rejoin_pairs[i]) begin
          report($sformatf("strip %0d pair %0d of frame 1 is %08h, expected %08h", neighbour, i,
                           rejoin_pairs_taken[i], rejoin_pairs[i]));
        end
      end
    end
    check_registers();
  endtask

  // Align runs. Every result word that reaches the east port after power-up is kept and sorted afterwards by
  // strip, packet type and camera frame. Strip align_strip is reset while its neighbours run frame cut_frame,
  // and the first frame that it runs after the reset is rejoin_frame, which it numbers 0. Its east neighbour
  // pairs every frame from east_paired_frame on as without the reset, and counts east_lost lost links; both
  // follow from cut_frame and rejoin_frame unless a run sets them. The records on the links between strips
  // are counted by type (link s joins strip s - 1 to strip s).
  localparam int SLOW_LOW = 8;
  localparam int SLOW_HIGH = 20;
  localparam int EXACT = 0;
  localparam int PREFIX = 1;
  localparam int EMPTY = 2;
  localparam int FREE = 3;

  bit capturing = 1'b0;
  logic [31:0] captured[$];
  longint last_transfer = 0;
  int align_strip = -1;
  bit align_reset = 1'b0;
  int cut_frame = 0;
  int rejoin_frame = 0;
  int east_paired_frame = 0;
  int east_lost = 0;
  int strip_open[STRIPS] = '{default: 1 << 30};
  bit feed_held[STRIPS] = '{default: 1'b0};
  bit slow[STRIPS] = '{default: 1'b0};
  int stray_frame = -1;
  int stray_pixels = 0;

  always @(posedge clk) begin
    if (capturing && rst_n[STRIPS-1] && east_res_valid && east_res_ready) begin
      captured.push_back(east_res_data);
    end
    // the links between strips are not ports of the row, so only its own ports count
    if ((depth_valid & depth_ready) != '0 || (east_res_valid && east_res_ready) || (east_bnd_valid && east_bnd_ready)
        || (west_res_valid && west_res_ready) || (west_bnd_valid && west_bnd_ready)) begin
      last_transfer <= cycle;
    end
  end

  // pixels of one strip, stray ones first
  task automatic feed(input int strip);
    for (int f = 0; f < u_case.frames; f++) begin
      wait (open_frames > f && strip_open[strip] > f);
      for (int i = f == stray_frame ? -stray_pixels : 0; i < COLUMNS * u_case.frame_rows[f]; i++) begin
        logic [16:0] value;
        if (i < 0) begin
          value = {1'b0, 16'($urandom_range(3000, 600))};
        end else begin
          value = {i == 0, u_case.pixel(strip, u_case.frame_start[f] + i)};
        end
        wait (!coupled || produced > pixels_sent[strip]);
        if (slow[strip]) begin
          repeat ($urandom_range(SLOW_HIGH - 1, SLOW_LOW - 1)) begin
            @(negedge clk);
          end
        end
        wait (!feed_held[strip]);
        strip_send(strip, value, 1'b1);
        if (i == 0) begin
          frames_admitted[strip] = f + 1;
        end
        pixels_sent[strip]++;
      end
    end
  endtask

  task automatic feed_all();
    fork
      feed(0);
      feed(1);
      feed(2);
      feed(3);
    join
  endtask

  // The counters mirror within 16 hclk cycles, so CORE_CONFIGURED is polled only after that.
  task automatic await_configured(input int strip);
    logic [31:0] value;
    int polls;
    repeat (20) begin
      @(posedge hclk);
    end
    value = '0;
    polls = 0;
    while (!value[0] && polls < 200) begin
      strip_read(strip, ADDRESS_STATUS, value);
      polls++;
    end
    if (!value[0]) begin
      report($sformatf("CORE_CONFIGURED of strip %0d still 0", strip));
    end
  endtask

  task automatic configure(input int strip);
    apply_setup(strip, 0);
    await_configured(strip);
  endtask

  task automatic configure_all();
    fork
      configure(0);
      configure(1);
      configure(2);
      configure(3);
    join
  endtask

  // capture in place of the result monitor
  task automatic start_align(input int strip, input int cut, input int rejoin);
    align_strip = strip;
    cut_frame = cut;
    rejoin_frame = rejoin;
    east_paired_frame = rejoin;
    east_lost = rejoin - cut;
    u_east_res.clear();
    u_east_res.checking = 1'b0;
    captured.delete();
    capturing = 1'b1;
  endtask

  // frame 0 out of the row
  task automatic await_frame_zero();
    int words;
    bit counted;
    words = 0;
    counted = 1'b0;
    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      entry = u_case.expect_res[i][39:0];
      if (entry[31]) begin
        counted = entry[30:28] != 3'd3 && entry[25:20] == 6'd0;
      end
      words += counted ? 1 : 0;
    end
    while (captured.size() < words) begin
      @(posedge clk);
    end
    wait_frame_counts(1, -1, 1);
  endtask

  task automatic pulse_reset(input int strip);
    int held;
    held = $urandom_range(30, 1);
    void'($value$plusargs("held=%d", held));
    @(negedge clk);
    $display("strip %0d reset at cycle %0d for %0d cycles", strip, cycle, held);
    rst_n[strip] <= 1'b0;
    repeat (held) begin
      @(negedge clk);
    end
    rst_n[strip] <= 1'b1;
    align_reset = 1'b1;
  endtask

  function automatic int expected_frames(input int strip);
    return strip == align_strip ? u_case.frames - rejoin_frame : u_case.frames;
  endfunction

  // A stopped row shows as a stretch without any transfer inside it, before the watchdog fires.
  task automatic await_frame_counts(output bit reached);
    logic [31:0] value[STRIPS];
    reached = 1'b0;
    while (!reached) begin
      reached = align_strip < 0 || align_reset;
      for (int s = 0; s < STRIPS; s++) begin
        strip_read(s, ADDRESS_FRAME_COUNT, value[s]);
        reached = reached && value[s] == 32'(expected_frames(s));
      end
      if (!reached && cycle - last_transfer > 20000) begin
        report($sformatf("row stopped at cycle %0d: FRAME_COUNT %0d %0d %0d %0d, expected %0d %0d %0d %0d", cycle,
                         value[0], value[1], value[2], value[3], expected_frames(0), expected_frames(1),
                         expected_frames(2), expected_frames(3)));
        for (int s = 0; s < STRIPS; s++) begin
          $display("strip %0d: %0d pixels taken, %0d frames admitted", s, pixels_sent[s], frames_admitted[s]);
        end
        return;
      end
      repeat (reached ? 0 : 100) begin
        @(posedge hclk);
      end
    end
  endtask

  function automatic int packet_key(input int strip, input int kind, input int frame);
    return strip * 512 + kind * 64 + frame;
  endfunction

  function automatic int frame_rule(input int strip, input int kind, input int frame);
    int exact_from;
    exact_from = strip == align_strip + 1 && kind == 1 ? east_paired_frame : rejoin_frame;
    if (align_strip < 0 || frame < cut_frame || frame >= exact_from || strip > align_strip + 1) begin
      return EXACT;
    end
    if (strip < align_strip) begin
      return FREE;
    end
    if (strip == align_strip) begin
      return PREFIX;
    end
    if (kind != 1) begin
      return EXACT;
    end
    return frame == cut_frame ? PREFIX : EMPTY;
  endfunction

  // Frames before the reset and from rejoin_frame on must match the model word for word, the reset strip's
  // headers renumbered. Between them, the east neighbour's pairs of cut_frame are a head of the model's, its
  // pairs of the frames that the reset strip dropped are absent, and the reset strip sends a head of each
  // packet type. A packet of a strip to the west that was crossing the reset strip may be cut short.
  task automatic compare_frames();
    int seen_key[$];
    logic [31:0] seen_word[$];
    int model_key[$];
    logic [31:0] model_word[$];
    bit keys[int];
    int key;
    int left;
    bit rejoined;

    key = -1;
    left = 0;
    rejoined = 1'b0;
    foreach (captured[i]) begin
      logic [31:0] word;
      word = captured[i];
      if (word[31] && word[30:28] == 3'd3) begin
        if (int'(word[27:26]) == align_strip && !rejoined) begin
          rejoined = 1'b1;
        end else begin
          report($sformatf("restart header %08h at the east port not expected", word));
        end
        key = -1;
        left = 0;
      end else if (word[31]) begin
        int frame;
        frame = int'(word[25:20]);
        if (int'(word[27:26]) == align_strip && rejoined) begin
          frame += rejoin_frame;
        end
        key = packet_key(int'(word[27:26]), int'(word[30:28]), frame);
        left = int'(word[4:0]);
        seen_key.push_back(key);
        seen_word.push_back(word);
        keys[key] = 1'b1;
      end else if (left > 0) begin
        left--;
        seen_key.push_back(key);
        seen_word.push_back(word);
      end else begin
        report($sformatf("payload %08h outside a packet at the east port", word));
      end
    end
    if (align_strip >= 0 && !rejoined) begin
      report($sformatf("no restart header from strip %0d", align_strip));
    end

    for (int i = 0; i < u_case.res_count; i++) begin
      logic [39:0] entry;
      entry = u_case.expect_res[i][39:0];
      if (entry[31] && entry[30:28] == 3'd3) begin
        key = -1;
        continue;
      end
      if (entry[31]) begin
        key = packet_key(int'(entry[39:36]), int'(entry[35:32]), int'(entry[25:20]));
        keys[key] = 1'b1;
        if (int'(entry[39:36]) == align_strip && int'(entry[25:20]) >= rejoin_frame) begin
          entry[25:20] = 6'(int'(entry[25:20]) - rejoin_frame);
        end
      end
      if (key >= 0) begin
        model_key.push_back(key);
        model_word.push_back(entry[31:0]);
      end
    end

    foreach (keys[k]) begin
      logic [31:0] seen[$];
      logic [31:0] model[$];
      int strip;
      int kind;
      int frame;
      int rule;
      int matched;
      strip = k / 512;
      kind = (k / 64) % 8;
      frame = k % 64;
      rule = frame_rule(strip, kind, frame);
      foreach (seen_key[i]) begin
        if (seen_key[i] == k && (rule == EXACT || !seen_word[i][31])) begin
          seen.push_back(seen_word[i]);
        end
      end
      foreach (model_key[i]) begin
        if (model_key[i] == k && (rule == EXACT || !model_word[i][31])) begin
          model.push_back(model_word[i]);
        end
      end
      matched = 0;
      while (matched < seen.size() && matched < model.size() && seen[matched] === model[matched]) begin
        matched++;
      end
      if (kind == 1 && (strip == align_strip || strip == align_strip + 1)) begin
        int pairs;
        int model_pairs;
        pairs = 0;
        model_pairs = 0;
        foreach (seen[i]) begin
          pairs += seen[i][31] ? 0 : 1;
        end
        foreach (model[i]) begin
          model_pairs += model[i][31] ? 0 : 1;
        end
        $display("strip %0d frame %0d: %0d pair words, %0d in the model, %0s", strip, frame, pairs, model_pairs,
                 rule == EXACT ? "all due" : rule == PREFIX ? "a head due" : rule == EMPTY ? "none due" : "free");
      end
      case (rule)
        EXACT: begin
          if (matched != seen.size() || matched != model.size()) begin
            report($sformatf("strip %0d type %0d frame %0d: %0d words, the first %0d as the model's %0d%s", strip,
                             kind, frame, seen.size(), matched, model.size(),
                             matched < seen.size() && matched < model.size()
                             ? $sformatf(", then %08h for %08h", seen[matched], model[matched]) : ""));
          end
        end
        PREFIX: begin
          if (matched != seen.size()) begin
            report($sformatf("strip %0d type %0d frame %0d: payload word %0d is %08h, not a head of the model's",
                             strip, kind, frame, matched, seen[matched]));
          end
        end
        EMPTY: begin
          if (seen.size() != 0) begin
            report($sformatf("strip %0d type %0d frame %0d: %0d payload words, expected none", strip, kind, frame,
                             seen.size()));
          end
        end
        default: ;
      endcase
    end
  endtask

  // counters of every strip
  task automatic check_counters();
    repeat (40) begin
      @(posedge hclk);
    end
    for (int s = 0; s < STRIPS; s++) begin
      logic [31:0] lost;
      logic [31:0] expected[5];
      logic [11:0] address[5];
      lost = align_strip >= 0 && s == align_strip + 1 ? 32'(east_lost) : 32'd0;
      address = '{ADDRESS_FRAME_COUNT, ADDRESS_LOST_LINKS, ADDRESS_DROPPED_POINTS, ADDRESS_EARLY_SOFS,
                  ADDRESS_STATUS};
      expected = '{32'(expected_frames(s)), lost, 32'd0, 32'd0, {28'd0, lost != 0, 3'b001}};
      for (int i = 0; i < 5; i++) begin
        logic [31:0] value;
        strip_read(s, address[i], value);
        if (address[i] == ADDRESS_LOST_LINKS && align_strip >= 0 && s == align_strip + 1) begin
          $display("strip %0d: LOST_LINKS %0d", s, value);
        end
        if (value !== expected[i]) begin
          report($sformatf("strip %0d register %03h reads %08h, expected %08h", s, address[i], value,
                           expected[i]));
        end
      end
    end
  endtask

  task automatic finish_align();
    bit reached;
    await_frame_counts(reached);
    if (reached) begin
      drain();
      while (cycle - last_transfer < 2000) begin
        @(posedge clk);
      end
    end
    capturing = 1'b0;
    compare_frames();
    check_counters();
  endtask

  // One readout feeds all four strips and the east end is always ready. Pixels without depth_sof come before
  // frame 0 at power-up, or, with +strip, before frame 1 once that strip has been reset after frame 0 and has
  // its configuration again. Nothing is lost and every frame pairs as without them.
  task automatic run_stray();
    int strip;
    strip = -1;
    stray_pixels = $urandom_range(4, 1);
    void'($value$plusargs("strip=%d", strip));
    void'($value$plusargs("stray=%d", stray_pixels));
    if (strip < -1 || strip > 2 || u_case.frames != 3 || stray_pixels < 1) begin
      report("stray needs a case of three frames, +strip=0, 1 or 2 or none and +stray=1 or more");
      return;
    end
    start_align(strip, 1, 1);
    coupled = 1'b1;
    stray_frame = strip < 0 ? 0 : 1;
    open_frames = strip < 0 ? 1 << 30 : 1;
    $display("%0d pixels without depth_sof before frame %0d", stray_pixels, stray_frame);
    configure_all();
    fork
      feed_all();
      if (strip >= 0) begin
        await_frame_zero();
        pulse_reset(strip);
        await_configured(strip);
        open_frames = 1 << 30;
      end
    join_none
    finish_align();
  endtask

  // Independent feeds. Frame 0 ends on every strip, then frames 1 to 3 are offered at once, slowly to strips 0
  // to +strip and at full speed to the strips east of it. The strip is reset once its east neighbour takes the
  // sof of frame 2, while it is still inside frame 1 itself, and its feed goes on with the rest of frame 1. The
  // neighbour loses the rest of frame 1 and pairs frames 2 and 3 with the strip's first two since the reset.
  task automatic run_east_ahead();
    int strip;
    strip = 1;
    void'($value$plusargs("strip=%d", strip));
    if (strip < 0 || strip > 2 || u_case.frames != 4) begin
      report("east_ahead needs a case of four frames and +strip=0, 1 or 2");
      return;
    end
    start_align(strip, 1, 2);
    for (int s = 0; s < STRIPS; s++) begin
      slow[s] = s <= strip;
    end
    open_frames = 1;
    configure_all();
    fork
      feed_all();
      begin
        await_frame_zero();
        open_frames = 1 << 30;
        while (frames_admitted[strip + 1] < 3) begin
          @(negedge clk);
        end
        $display("strip %0d takes the sof of frame 2, strip %0d has taken %0d pixels of frame 1",
                 strip + 1, strip, pixels_sent[strip] - u_case.frame_start[1]);
        if (frames_admitted[strip] != 2) begin
          report($sformatf("strip %0d is no longer inside frame 1 at its reset", strip));
        end
        pulse_reset(strip);
      end
    join_none
    finish_align();
  endtask

  // As east_ahead, but the strips east of +strip are the slow ones. The strip is reset once it takes the sof of
  // frame 2, before its east neighbour does and before it has passed on the last row of frame 1, so it drops
  // frames 1 and 2. The neighbour loses the rest of frame 1, has no pairs in frame 2 and pairs frame 3.
  task automatic run_west_ahead();
    int strip;
    strip = 0;
    void'($value$plusargs("strip=%d", strip));
    if (strip < 0 || strip > 2 || u_case.frames != 4) begin
      report("west_ahead needs a case of four frames and +strip=0, 1 or 2");
      return;
    end
    start_align(strip, 1, 3);
    for (int s = 0; s < STRIPS; s++) begin
      slow[s] = s > strip;
    end
    open_frames = 1;
    configure_all();
    fork
      feed_all();
      begin
        await_frame_zero();
        open_frames = 1 << 30;
        while (frames_admitted[strip] < 3) begin
          @(negedge clk);
        end
        $display("strip %0d takes the sof of frame 2, strip %0d at pixel %0d of frame 1",
                 strip, strip + 1, pixels_sent[strip + 1] - u_case.frame_start[1]);
        if (frames_admitted[strip + 1] != 2) begin
          report($sformatf("strip %0d is not behind strip %0d in frame 1 at the reset", strip + 1, strip));
        end
        pulse_reset(strip);
      end
    join_none
    finish_align();
  endtask

  // Polls FRAME_COUNT of one strip until it reads the count.
  task automatic await_frame_count(input int strip, input int frames);
    logic [31:0] value;
    value = '0;
    while (value != 32'(frames)) begin
      strip_read(strip, ADDRESS_FRAME_COUNT, value);
      repeat (value != 32'(frames) ? 100 : 0) begin
        @(posedge hclk);
      end
    end
  endtask

  // Independent feeds, the east end always ready, a case of four frames. Frame 0 ends on every strip; the
  // strips east of +strip are then offered frames 1 to 3 at once, strips 0 to +strip frame 1 only. With +hold=0,
  // the strip is reset for 1 to 30 cycles 2,000 to 6,000 cycles after both it and its east neighbour count
  // frame 1 and the neighbour has taken six rows of frame 2, whose grower waits for the strip's first-row
  // record; the strip had admitted no frame beyond frame 1. With +hold=1, the strip is held in reset from the
  // end of frame 0 until its east neighbour has taken six rows of frame 1 and 2,000 to 8,000 cycles more. Once
  // its configuration copy has arrived, strips 0 to +strip are offered the rest. The neighbour may lose the
  // pairs of the frame that it runs when the restart record comes, pairs every later frame with the strip's
  // frame of the same camera frame, and no strip stops.
  task automatic run_feeds_reset();
    int strip;
    int hold;
    int frame;
    strip = 0;
    hold = 0;
    void'($value$plusargs("strip=%d", strip));
    void'($value$plusargs("hold=%d", hold));
    if (strip < 0 || strip > 2 || hold < 0 || hold > 1 || u_case.frames != 4) begin
      report("feeds_reset needs a case of four frames, +strip=0, 1 or 2 and +hold=0 or 1");
      return;
    end
    // the frame of the east neighbour in which the restart record arrives
    frame = hold ? 1 : 2;
    start_align(strip, frame, frame);
    east_paired_frame = frame + 1;
    east_lost = 1;
    open_frames = 1;
    configure_all();
    fork
      feed_all();
      begin
        await_frame_zero();
        for (int s = 0; s <= strip; s++) begin
          strip_open[s] = hold ? 1 : 2;
        end
        if (hold) begin
          @(negedge clk);
          $display("strip %0d reset at cycle %0d", strip, cycle);
          rst_n[strip] <= 1'b0;
        end
        open_frames = 1 << 30;
        if (!hold) begin
          await_frame_count(strip, 2);
          await_frame_count(strip + 1, 2);
        end
        while (pixels_sent[strip + 1] < u_case.frame_start[frame] + 6 * COLUMNS) begin
          @(negedge clk);
        end
        $display("strip %0d has taken six rows of frame %0d at cycle %0d", strip + 1, frame, cycle);
        repeat ($urandom_range(hold ? 8000 : 6000, 2000)) begin
          @(negedge clk);
        end
        if (frames_admitted[strip] != frame) begin
          report($sformatf("strip %0d has admitted %0d frames at its reset, expected %0d", strip,
                           frames_admitted[strip], frame));
        end
        if (hold) begin
          $display("strip %0d leaves its reset at cycle %0d", strip, cycle);
          rst_n[strip] <= 1'b1;
          align_reset = 1'b1;
        end else begin
          pulse_reset(strip);
        end
        await_configured(strip);
        for (int s = 0; s <= strip; s++) begin
          strip_open[s] = 1 << 30;
        end
      end
    join_none
    finish_align();
  endtask

  // One readout for all four strips, which holds each strip's pixel until that strip has taken it and offers
  // the next pixel once all four have; the east end is always ready; a case of three frames. Frame 0 ends on
  // every strip, then +strip is reset and the readout offers frames 1 and 2. Every other strip takes the sof
  // pixel of frame 1 and the readout waits for the strip, which leaves its reset 300 to 3,000 cycles after
  // it entered it and, once its configuration copy has arrived, takes that sof pixel and the rest. The strip
  // drops no frame. Its east neighbour may lose the pairs of frame 1, pairs frame 2 as without the reset, and
  // no strip stops.
  task automatic run_shared_reset();
    int strip;
    int held;
    longint fell;
    strip = 0;
    void'($value$plusargs("strip=%d", strip));
    if (strip < 0 || strip > 2 || u_case.frames != 3) begin
      report("shared_reset needs a case of three frames and +strip=0, 1 or 2");
      return;
    end
    start_align(strip, 1, 1);
    east_paired_frame = 2;
    east_lost = 1;
    coupled = 1'b1;
    camera_lead = 1;
    open_frames = 1;
    configure_all();
    fork
      feed_all();
      begin
        await_frame_zero();
        held = $urandom_range(3000, 300);
        @(negedge clk);
        $display("strip %0d reset at cycle %0d for %0d cycles", strip, cycle, held);
        fell = cycle;
        rst_n[strip] <= 1'b0;
        feed_held[strip] = 1'b1;
        open_frames = 1 << 30;
        for (int s = 0; s < STRIPS; s++) begin
          while (s != strip && frames_admitted[s] < 2 && cycle - fell < held) begin
            @(negedge clk);
          end
          if (s != strip && frames_admitted[s] < 2) begin
            report($sformatf("strip %0d has not taken the sof of frame 1 by the end of the reset", s));
          end
        end
        while (cycle - fell < held) begin
          @(negedge clk);
        end
        rst_n[strip] <= 1'b1;
        align_reset = 1'b1;
        await_configured(strip);
        feed_held[strip] = 1'b0;
      end
    join_none
    finish_align();
  endtask

  // FRAME_COUNT of every strip, of the reset strip since its last reset, until a stretch without any transfer
  task automatic await_row_counts(input int frames, input int strip, input int strip_frames, output bit reached);
    logic [31:0] value[STRIPS];
    reached = 1'b0;
    while (!reached) begin
      reached = 1'b1;
      for (int s = 0; s < STRIPS; s++) begin
        strip_read(s, ADDRESS_FRAME_COUNT, value[s]);
        reached = reached && value[s] == 32'(s == strip ? strip_frames : frames);
      end
      if (!reached && cycle - last_transfer > 20000) begin
        report($sformatf("row stopped at cycle %0d: FRAME_COUNT %0d %0d %0d %0d, expected %0d, %0d on strip %0d",
                         cycle, value[0], value[1], value[2], value[3], frames, strip_frames, strip));
        for (int s = 0; s < STRIPS; s++) begin
          $display("strip %0d: %0d pixels taken, %0d frames admitted", s, pixels_sent[s], frames_admitted[s]);
        end
        return;
      end
      repeat (reached ? 0 : 100) begin
        @(posedge hclk);
      end
    end
  endtask

  // The strip numbers its frames from 0 again after its second reset. Its later headers are moved on by the
  // frames it ran between the resets and its second restart header leaves the capture, so that compare_frames
  // sees a single reset.
  task automatic join_second_run(input int strip, input int moved);
    logic [31:0] kept[$];
    int restarts;
    restarts = 0;
    foreach (captured[i]) begin
      logic [31:0] word;
      word = captured[i];
      if (word[31] && int'(word[27:26]) == strip && word[30:28] == 3'd3) begin
        restarts++;
        if (word !== {1'b1, 3'd3, 2'(strip), 26'd0}) begin
          report($sformatf("restart header %08h of strip %0d is malformed", word, strip));
        end
        if (restarts == 2) begin
          continue;
        end
      end else if (word[31] && int'(word[27:26]) == strip && restarts >= 2) begin
        word[25:20] = word[25:20] + 6'(moved);
      end
      kept.push_back(word);
    end
    if (restarts != 2) begin
      report($sformatf("%0d restart headers of strip %0d at the east port, expected 2", restarts, strip));
    end
    captured = kept;
  endtask

  // One readout for all four strips, which holds each strip's pixel until that strip has taken it and offers
  // the next pixel once all four have; the east end is always ready; a case of six frames. Frame 0 ends on
  // every strip, then the readout streams frames 1 to 3, and +strip is reset once it has taken the sof of frame 1
  // and at most two rows more, so that it drops frame 1 alone. Once frames 2 and 3 have ended on every strip and
  // the row is quiet, the strip is reset again between frames, and the readout streams frames 4 and 5. Its second
  // restart record counts no frame, so its east neighbour counts no second lost link, frames 4 and 5 pair with
  // the same camera frame on both sides of the strip, and no strip stops.
  task automatic run_repeat_reset();
    int strip;
    int pixels;
    bit reached;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    strip = 1;
    pixels = $urandom_range(2 * COLUMNS, 1);
    void'($value$plusargs("strip=%d", strip));
    void'($value$plusargs("pixels=%d", pixels));
    if (strip < 0 || strip > 2 || u_case.frames != 6 || pixels < 1 || pixels > 2 * COLUMNS) begin
      report("repeat_reset needs a case of six frames, +strip=0, 1 or 2 and +pixels within two rows");
      return;
    end
    start_align(strip, 1, 2);
    coupled = 1'b1;
    camera_lead = 1;
    open_frames = 1;
    configure_all();
    fork
      feed_all();
    join_none

    // first reset, inside frame 1
    await_frame_zero();
    open_frames = 4;
    wait (pixels_sent[strip] >= u_case.frame_start[1] + pixels);
    $display("strip %0d has taken %0d pixels of frame 1", strip, pixels_sent[strip] - u_case.frame_start[1]);
    pulse_reset(strip);
    await_row_counts(4, strip, 2, reached);
    if (!reached) begin
      return;
    end

    // second reset, between frames 3 and 4
    while (cycle - last_transfer < 2000) begin
      @(posedge clk);
    end
    repeat ($urandom_range(2000, 0)) begin
      @(negedge clk);
    end
    for (int s = 0; s < STRIPS; s++) begin
      if (frames_admitted[s] != 4) begin
        report($sformatf("strip %0d has admitted %0d frames at the second reset, expected 4", s, frames_admitted[s]));
      end
    end
    strip_read(strip + 1, ADDRESS_LOST_LINKS, lost_before);
    pulse_reset(strip);
    open_frames = 1 << 30;

    await_row_counts(u_case.frames, strip, 2, reached);
    if (reached) begin
      drain();
      while (cycle - last_transfer < 2000) begin
        @(posedge clk);
      end
    end
    capturing = 1'b0;
    strip_read(strip + 1, ADDRESS_LOST_LINKS, lost_after);
    $display("strip %0d: LOST_LINKS %0d before the second reset, %0d after", strip + 1, lost_before, lost_after);
    if (lost_after !== lost_before) begin
      report($sformatf("LOST_LINKS of strip %0d moves from %0d to %0d at the second reset", strip + 1, lost_before,
                       lost_after));
    end
    join_second_run(strip, 2);
    compare_frames();

    // the strip counts its frames 4 and 5 alone
    rejoin_frame = 4;
    check_counters();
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
      power_up(test == "lockstep" ? 20 : 0, test == "lockstep");
      case (test)
        "workload": run_workload();
        "coupled": run_coupled();
        "reset": run_reset();
        "stream": run_stream();
        "labels": run_labels();
        "stalls": run_stalls();
        "west_restart": run_west_restart();
        "restart": run_restart();
        "lockstep": run_lockstep();
        "rejoin": run_rejoin();
        "cut": run_cut();
        "stray": run_stray();
        "east_ahead": run_east_ahead();
        "west_ahead": run_west_ahead();
        "feeds_reset": run_feeds_reset();
        "shared_reset": run_shared_reset();
        "repeat_reset": run_repeat_reset();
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
