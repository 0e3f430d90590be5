module bench_boundary_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [23:0] data,
  output logic ready
);

  localparam logic [23:0] RESTART_RECORD = 24'hC00000;

  int ready_percent = 100;
  bit armed = 1'b1;
  bit checking = 1'b1;
  int errors = 0;
  longint records = 0;

  logic [23:0] expected[$];
  bit restart_due = 1'b0;

  bit held = 1'b0;
  logic [23:0] held_record;

  initial begin
    ready = 1'b1;
  end

  function automatic void report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t east_bnd record %0d: %s", $realtime, records, text);
    end
  endfunction

  function automatic void expect_record(input logic [23:0] record);
    expected.push_back(record);
  endfunction

  function automatic void clear();
    expected.delete();
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  function automatic void report_pending();
    if (expected.size() > 0) begin
      report($sformatf("%0d records never came, next %06h", expected.size(), expected[0]));
    end
  endfunction

  function automatic void take(input logic [23:0] record);
    records++;
    if (restart_due) begin
      restart_due = 1'b0;
      if (record !== RESTART_RECORD) begin
        report($sformatf("%06h where the restart record was due", record));
      end
      return;
    end
    if (!checking) begin
      return;
    end
    if (expected.size() == 0) begin
      report($sformatf("%06h not expected", record));
      return;
    end
    if (record !== expected[0]) begin
      report($sformatf("%06h, expected %06h", record, expected[0]));
    end
    void'(expected.pop_front());
  endfunction

  always @(posedge clk) begin
    if (!armed) begin
      held = 1'b0;
    end else if (!rst_n) begin
      if (valid) begin
        report("valid during core reset");
      end
      held = 1'b0;
    end else begin
      if (held && !(valid && data == held_record)) begin
        report($sformatf("record %06h withdrawn before it was taken", held_record));
      end
      held = valid && !ready;
      held_record = data;
      if (valid && ready) begin
        take(data);
      end
    end
    ready <= $urandom_range(99) < ready_percent;
  end

endmodule
