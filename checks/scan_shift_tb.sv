`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int LIMIT = 16384;

  // shift clocks, both at 40 ns
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #20 clk = ~clk;
  always #20 hclk = ~hclk;

  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  barbtail dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .depth_valid(1'b0),
    .depth_ready(),
    .depth_data(16'd0),
    .depth_sof(1'b0),
    .west_bnd_valid(1'b0),
    .west_bnd_data(24'd0),
    .west_bnd_ready(),
    .west_res_valid(1'b0),
    .west_res_data(32'd0),
    .west_res_ready(),
    .east_bnd_valid(),
    .east_bnd_data(),
    .east_bnd_ready(1'b0),
    .east_res_valid(),
    .east_res_data(),
    .east_res_ready(1'b0)
  );

  // chain lengths and inversions from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  initial begin
    int value;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $fatal(1, "scan shift: no +length%0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        value = 0;
      end
      inverted[chain] = value[0];
      if (length[chain] + MARGIN > cycles) begin
        cycles = length[chain] + MARGIN;
      end
    end
    if (cycles >= LIMIT) begin
      $fatal(1, "scan shift: %0d cycles exceed the limit of %0d", cycles, LIMIT);
    end
  end

  // A 31-bit pseudo-random sequence per chain, seeded apart, so that no chain can pass on another's data.
  logic [30:0] sequence_state [CHAINS];
  logic [CHAINS-1:0] sent [LIMIT];
  logic [CHAINS-1:0] observed [LIMIT];

  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // shift
  // Inputs change and outputs are sampled at the falling edge, half a period away from every capture.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 31'h1234567 * (chain + 1) + 31'h5a5;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = sequence_state[chain][0];
        sequence_state[chain] = advance(sequence_state[chain]);
      end
      scan_in = sent[cycle];
      @(negedge clk);
    end

    check();
  end

  // compare
  task automatic check();
    int failed;
    int unknown;
    int wrong;
    int first_wrong;
    int delay;
    logic expected;
    logic output_bit;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
        output_bit = observed[cycle][chain];
        if ($isunknown(output_bit)) begin
          unknown++;
        end else if (output_bit != expected) begin
          wrong++;
        end
        if (first_wrong < 0 && output_bit !== expected) begin
          first_wrong = cycle;
        end
      end
      if (first_wrong < 0) begin
        $display("scan shift: chain %0d passed, %0d flops, %0d bits checked", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        failed++;
        delay = follows(chain);
        $display("scan shift: chain %0d FAILED, %0d flops traced, %0d unknown and %0d wrong bits from cycle %0d on",
                 chain, length[chain], unknown, wrong, first_wrong);
        if (delay > 0) begin
          $display("scan shift: scan_out[%0d] follows scan_in[%0d] after %0d cycles", chain, chain, delay);
        end else begin
          $display("scan shift: scan_out[%0d] follows scan_in[%0d] at no delay up to %0d cycles", chain, chain,
                   cycles - MARGIN);
        end
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift FAILED: %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift passed: %0d chains over %0d cycles", CHAINS, cycles);
    $finish;
  endtask

  // delay at which an output repeats its input over the last MARGIN cycles, or 0
  function automatic int follows(int chain);
    int found;
    int agreeing;
    found = 0;
    for (int delay = cycles - MARGIN; delay >= 1; delay--) begin
      agreeing = 0;
      for (int cycle = cycles - MARGIN + 1; cycle <= cycles; cycle++) begin
        if (observed[cycle][chain] === (sent[cycle - delay][chain] ^ inverted[chain])) begin
          agreeing++;
        end
      end
      if (agreeing == MARGIN) begin
        found = delay;
      end
    end
    return found;
  endfunction

endmodule
