`timescale 1ns/1ps

module config_cdc_reset_tb;
  import barbtail_pkg::*;

  localparam real CLK_PERIOD = 8.51;
  localparam real LATE_CLEAR = 0.060;
  localparam int WAIT_LIMIT = 200;

  typedef enum {ACK_LATE, SEND_LATE} late_t;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // resets, as in barbtail
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic core_rst_n;
  logic fabric_rst_sync_n;
  logic fabric_rst_core_n;
  logic hresetn_fabric;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_fabric_reset_core (
    .clk(clk),
    .rst_n_in(hresetn),
    .test_mode(1'b0),
    .rst_n_out(fabric_rst_sync_n)
  );

  // skew between the two reset trees of hresetn
  // core_lag delays the core end of the handshake, fabric_lag the holding register and the rest of the fabric side
  real core_lag = 0.0;
  real fabric_lag = 0.0;

  always @(fabric_rst_sync_n) fabric_rst_core_n <= #(core_lag) fabric_rst_sync_n;
  always @(hresetn) hresetn_fabric <= #(fabric_lag) hresetn;

  // register file side
  cfg_t cfg_staged = CFG_RESET;
  logic commit_request = 1'b0;
  status_t status_core = '0;

  // dut
  logic commit_pending;
  status_t status_fabric;
  cfg_t cfg_committed;
  logic cfg_valid;

  config_cdc dut (
    .hclk(hclk),
    .hresetn(hresetn_fabric),
    .scan_en(1'b0),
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

  // The reference instance sees the same inputs with no clear held back. It shows the zero-delay outcome, and
  // the dut flop whose clear is held back takes the reference flop's value when the clear arrives.
  logic reference_pending;
  status_t reference_status;
  cfg_t reference_committed;
  logic reference_valid;

  config_cdc reference (
    .hclk(hclk),
    .hresetn(hresetn_fabric),
    .scan_en(1'b0),
    .cfg_staged(cfg_staged),
    .commit_request(commit_request),
    .commit_pending(reference_pending),
    .status_fabric(reference_status),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_core_n(fabric_rst_core_n),
    .cfg_committed(reference_committed),
    .cfg_valid(reference_valid),
    .status_core(status_core)
  );

  // configuration sets
  // Every field other than CHAIN_ID and FRAME_ROWS is the reset value with a pattern of its own flipped, so that
  // a set taken partly from two others is told apart.
  cfg_t set_a;
  cfg_t set_b;
  cfg_t set_c;
  cfg_t set_d;

  function automatic cfg_t configuration(logic [1:0] chain, logic [10:0] rows, logic [15:0] pattern);
    cfg_t set;
    logic [$bits(cfg_t)-1:0] flips;
    for (int i = 0; i < $bits(cfg_t); i++) begin
      flips[i] = pattern[i % 16];
    end
    set = CFG_RESET ^ flips;
    set.chain_id = chain;
    set.frame_rows = rows;
    return set;
  endfunction

  function automatic string describe(cfg_t set);
    string name;
    if (set === CFG_RESET) name = "the reset set";
    else if (set === set_a) name = "set A";
    else if (set === set_b) name = "set B";
    else if (set === set_c) name = "set C";
    else if (set === set_d) name = "set D";
    else name = "a mixed set";
    return $sformatf("%s (CHAIN_ID %0d, FRAME_ROWS %0d)", name, set.chain_id, set.frame_rows);
  endfunction

  // results
  int passed = 0;
  int failed = 0;
  bit trial_ok;
  string trial;

  task automatic miss(string text);
    trial_ok = 1'b0;
    $display("MISS %s: %s", trial, text);
  endtask

  task automatic close_trial();
    if (trial_ok) passed++;
    else failed++;
  endtask

  // every set the core takes while a fabric reset is watched must be the old or the new one
  bit watching = 1'b0;
  bit watch_reported;
  cfg_t allowed_old;
  cfg_t allowed_new;

  always @(cfg_committed or cfg_valid) begin
    if (watching && !watch_reported &&
        (cfg_valid !== 1'b1 || (cfg_committed !== allowed_old && cfg_committed !== allowed_new))) begin
      watch_reported = 1'b1;
      miss($sformatf("at %0.3f ns the core took %s with cfg_valid %b", $realtime, describe(cfg_committed),
        cfg_valid));
    end
  end

  // stimulus
  // ends on the hclk edge that takes the request
  task automatic commit(cfg_t set);
    @(posedge hclk);
    #1.0 cfg_staged = set;
    @(posedge hclk);
    #1.0 commit_request = 1'b1;
    @(posedge hclk);
    commit_request <= #1.0 1'b0;
  endtask

  task automatic wait_commit_done(string step);
    int cycles = 0;
    @(posedge hclk);
    while (commit_pending !== 1'b0 && cycles < WAIT_LIMIT) begin
      @(posedge hclk);
      cycles++;
    end
    if (commit_pending !== 1'b0) miss($sformatf("COMMIT_PENDING still 1 after %s", step));
    repeat (4) @(posedge hclk);
  endtask

  task automatic check_set(string step, cfg_t old_set, cfg_t new_set);
    string expected;
    expected = describe(old_set);
    if (new_set !== old_set) expected = $sformatf("%s or %s", expected, describe(new_set));
    if (cfg_valid !== 1'b1 || (cfg_committed !== old_set && cfg_committed !== new_set)) begin
      miss($sformatf("%s the core holds %s with cfg_valid %b, expected %s", step, describe(cfg_committed),
        cfg_valid, expected));
    end
  endtask

  // power-up copy and two COMMITs, so three transfers since the fabric reset
  task automatic power_up();
    int cycles = 0;
    core_lag = 0.0;
    fabric_lag = 0.0;
    @(posedge hclk);
    #1.0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    cfg_staged = CFG_RESET;
    commit_request = 1'b0;
    repeat (3) @(posedge hclk);
    #1.0 hresetn = 1'b1;
    @(posedge hclk);
    #2.0 rst_n = 1'b1;

    while (cfg_valid !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(posedge hclk);
      cycles++;
    end
    if (cfg_valid !== 1'b1) miss("the power-up copy never arrived");
    repeat (6) @(posedge hclk);

    commit(set_a);
    wait_commit_done("COMMIT of set A");
    commit(set_b);
    wait_commit_done("COMMIT of set B");
    check_set("after power-up and two COMMITs", set_b, set_b);
    if (dut.ack_toggle !== dut.u_send_sync.q) begin
      miss($sformatf("handshake not at rest, ack_toggle %b and u_send_sync.q %b", dut.ack_toggle,
        dut.u_send_sync.q));
    end
  endtask

  task automatic assert_fabric_reset();
    hresetn = 1'b0;
    cfg_staged = CFG_RESET;
    commit_request = 1'b0;
  endtask

  task automatic release_fabric_reset();
    repeat (3) @(posedge hclk);
    #1.0 hresetn = 1'b1;
    repeat (6) @(posedge hclk);
  endtask

  // the handshake must work again without a core reset
  task automatic check_next_commit(cfg_t set);
    commit(set);
    wait_commit_done("the COMMIT after the fabric reset");
    check_set("after the next COMMIT", set, set);
  endtask

  // window 1, hresetn alone near a clk edge with one clear of the core end held back
  logic held_value;

  task automatic reset_near_edge(late_t late, int lead_ps);
    trial = $sformatf("window 1, %s, hresetn %0d ps before a clk edge",
      late == ACK_LATE ? "ack_toggle cleared 60 ps after u_send_sync.q" : "u_send_sync.q cleared 60 ps after ack_toggle",
      lead_ps);
    trial_ok = 1'b1;
    power_up();

    allowed_old = set_b;
    allowed_new = set_b;
    watch_reported = 1'b0;
    watching = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD - lead_ps / 1000.0);

    // The force keeps one flop at its value for LATE_CLEAR after the reset, as a later clear would. On release the
    // flop is loaded from the reference instance, because a released variable keeps its forced value.
    if (late == ACK_LATE) begin
      held_value = dut.ack_toggle;
      force dut.ack_toggle = held_value;
    end else begin
      held_value = dut.u_send_sync.q;
      force dut.u_send_sync.q = held_value;
    end
    assert_fabric_reset();

    #(LATE_CLEAR);
    if (late == ACK_LATE) begin
      release dut.ack_toggle;
      dut.ack_toggle = reference.ack_toggle;
    end else begin
      release dut.u_send_sync.q;
      dut.u_send_sync.q = reference.u_send_sync.q;
    end

    release_fabric_reset();
    watching = 1'b0;
    check_set("after the fabric reset", set_b, set_b);
    if (reference_valid !== 1'b1 || reference_committed !== set_b) begin
      miss($sformatf("with both clears together the core holds %s with cfg_valid %b", describe(reference_committed),
        reference_valid));
    end
    check_next_commit(set_c);
    close_trial();
  endtask

  // window 2, hresetn in the cycle of a genuine capture
  // load_edges counts the clk edges from the hclk edge that takes a COMMIT to the one that loads the set
  int load_edges;

  task automatic measure_load_edges();
    trial = "calibration";
    trial_ok = 1'b1;
    power_up();
    commit(set_c);
    load_edges = 0;
    while (cfg_committed !== set_c && load_edges < 20) begin
      @(posedge clk);
      #0.1;
      load_edges++;
    end
    if (cfg_committed !== set_c) miss("set C never reached the core");
    if (!trial_ok) $fatal(1, "config reset FAIL: the transfer without a reset does not work");
  endtask

  task automatic reset_during_capture(int skew_ps, int lead_ps);
    string order;
    if (skew_ps > 0) order = $sformatf("core end cleared %0d ps after holding", skew_ps);
    else if (skew_ps < 0) order = $sformatf("holding cleared %0d ps after the core end", -skew_ps);
    else order = "holding and core end cleared together";
    trial = $sformatf("window 2, %s, hresetn %0d ps before the loading edge", order, lead_ps);
    trial_ok = 1'b1;
    power_up();
    core_lag = skew_ps > 0 ? skew_ps / 1000.0 : 0.0;
    fabric_lag = skew_ps < 0 ? -skew_ps / 1000.0 : 0.0;

    allowed_old = set_b;
    allowed_new = set_c;
    watch_reported = 1'b0;
    watching = 1'b1;
    commit(set_c);
    repeat (load_edges - 2) @(posedge clk);
    #(2.0 * CLK_PERIOD - lead_ps / 1000.0);
    assert_fabric_reset();
    release_fabric_reset();
    watching = 1'b0;
    check_set("after the fabric reset", set_b, set_c);
    check_next_commit(set_d);
    close_trial();
  endtask

  initial begin
    #10_000_000;
    $fatal(1, "config reset FAIL: no verdict after 10 ms");
  end

  initial begin
    set_a = configuration(2'd1, 11'd240, 16'h5A3C);
    set_b = configuration(2'd3, 11'd480, 16'hC3A5);
    set_c = configuration(2'd2, 11'd720, 16'h0FF0);
    set_d = configuration(2'd1, 11'd960, 16'h9669);

    measure_load_edges();

    for (int lead = 0; lead <= 200; lead += 10) begin
      reset_near_edge(ACK_LATE, lead);
      reset_near_edge(SEND_LATE, lead);
    end

    for (int skew = -60; skew <= 60; skew += 60) begin
      for (int lead = -100; lead <= 200; lead += 10) begin
        reset_during_capture(skew, lead);
      end
      for (int lead = 300; lead <= 8700; lead += 300) begin
        reset_during_capture(skew, lead);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("config reset PASS");
      $finish;
    end
    $fatal(1, "config reset FAIL");
  end

endmodule
