module bench_result_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [31:0] data,
  output logic ready
);

  int ready_percent = 100;
  bit armed = 1'b1;
  bit checking = 1'b1;
  int errors = 0;
  longint words = 0;

  // expected words, one queue per (strip, packet type)
  logic [31:0] expected[32][$];
  int open_key = 0;
  int remaining = 0;

  // after a core reset the first word must be the restart header
  bit restart_due = 1'b0;
  logic [1:0] restart_chain = '0;

  // in a row, packets of a strip reset alone are skipped up to its restart header, and packets of frames
  // below skip_below are skipped for every strip
  bit awaiting_restart[4] = '{default: 1'b0};
  int skip_below[4] = '{default: 0};
  bit skipping = 1'b0;

  bit held = 1'b0;
  logic [31:0] held_word;

  initial begin
    ready = 1'b1;
  end

  function automatic string key_name(input int key);
    return $sformatf("strip %0d type %0d", key / 8, key % 8);
  endfunction

  function automatic logic [31:0] restart_header(input logic [1:0] chain);
    return {1'b1, 3'd3, chain, 6'd0, 15'd0, 5'd0};
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t east_res word %0d: %s", $realtime, words, text);
    end
  endfunction

  function automatic void expect_word(input int strip, input int kind, input logic [31:0] word);
    expected[strip * 8 + kind].push_back(word);
  endfunction

  function automatic void clear();
    for (int key = 0; key < 32; key++) begin
      expected[key].delete();
    end
  endfunction

  function automatic int pending();
    int count = 0;
    for (int key = 0; key < 32; key++) begin
      count += expected[key].size();
    end
    return count;
  endfunction

  function automatic void report_pending();
    for (int strip = 0; strip < 4; strip++) begin
      if (awaiting_restart[strip]) begin
        report($sformatf("no restart header from strip %0d", strip));
      end
    end
    for (int key = 0; key < 32; key++) begin
      if (expected[key].size() > 0) begin
        report($sformatf("%0d words of %s never came, next %08h", expected[key].size(), key_name(key),
                         expected[key][0]));
      end
    end
  endfunction

  function automatic void compare(input logic [31:0] word);
    if (!checking || skipping) begin
      return;
    end
    if (expected[open_key].size() == 0) begin
      report($sformatf("%08h of %s not expected", word, key_name(open_key)));
      return;
    end
    if (word !== expected[open_key][0]) begin
      report($sformatf("%08h of %s, expected %08h", word, key_name(open_key), expected[open_key][0]));
    end
    void'(expected[open_key].pop_front());
  endfunction

  function automatic void take(input logic [31:0] word);
    words++;
    if (restart_due) begin
      restart_due = 1'b0;
      remaining = 0;
      if (word !== restart_header(restart_chain)) begin
        report($sformatf("%08h where the restart header %08h was due", word, restart_header(restart_chain)));
      end else begin
        return;
      end
    end
    if (word[31]) begin
      open_key = int'(word[27:26]) * 8 + int'(word[30:28]);
      remaining = int'(word[4:0]);
      skipping = awaiting_restart[word[27:26]];
      if (word[30:28] != 3'd3 && int'(word[25:20]) < skip_below[word[27:26]]) begin
        skipping = 1'b1;
      end
      if (word[30:28] == 3'd3 && awaiting_restart[word[27:26]]) begin
        awaiting_restart[word[27:26]] = 1'b0;
        if (word !== restart_header(word[27:26])) begin
          report($sformatf("restart header %08h is malformed", word));
        end
      end
      compare(word);
    end else if (remaining == 0) begin
      if (checking) begin
        report($sformatf("payload %08h outside a packet", word));
      end
    end else begin
      remaining--;
      compare(word);
    end
  endfunction

  // a disarmed monitor ignores the port, whose logic has not been reset yet
  always @(posedge clk) begin
    if (!armed) begin
      held = 1'b0;
    end else if (!rst_n) begin
      if (valid) begin
        report("valid during core reset");
      end
      held = 1'b0;
    end else begin
      if (held && !(valid && data == held_word)) begin
        report($sformatf("word %08h withdrawn before it was taken", held_word));
      end
      held = valid && !ready;
      held_word = data;
      if (valid && ready) begin
        take(data);
      end
    end
    ready <= $urandom_range(99) < ready_percent;
  end

endmodule
