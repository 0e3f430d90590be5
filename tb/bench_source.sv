module bench_source #(
  parameter int WIDTH = 16
) (
  input  logic clk,
  output logic valid,
  output logic [WIDTH-1:0] data,
  input  logic ready
);

  int gap_percent = 0;
  bit abort = 1'b0;
  longint transfers = 0;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // inputs change on the falling edge, because a simulator may show a change made at the rising edge to the dut
  // in that same edge; now = 1 means that the caller is at a falling edge already
  task automatic send(input logic [WIDTH-1:0] value, input bit no_gap = 1'b0, input bit now = 1'b0);
    if (!now) begin
      @(negedge clk);
      if (!no_gap) begin
        while (gap_percent > 0 && $urandom_range(99) < gap_percent && !abort) begin
          valid <= 1'b0;
          @(negedge clk);
        end
      end
    end
    if (abort) begin
      valid <= 1'b0;
    end else begin
      valid <= 1'b1;
      data <= value;
      @(posedge clk);
      while (!ready && !abort) begin
        @(posedge clk);
      end
      if (!abort) begin
        transfers++;
      end
    end
  endtask

  task automatic stop();
    @(negedge clk);
    valid <= 1'b0;
  endtask

endmodule
