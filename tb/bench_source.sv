module bench_source #(
  parameter int WIDTH = 16
) (
  input  logic clk,
  output logic valid,
  output logic [WIDTH-1:0] data,
  input  logic ready
);

  int gap_percent = 0;
  int pause_per_mille = 0;
  int pause_cycles = 0;
  bit offered = 1'b0;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  // a word that was taken is withdrawn at the next falling edge, unless the next word replaces it there
  always @(negedge clk) begin
    if (!offered) begin
      valid <= 1'b0;
    end
  end

  // offer one word after random idle cycles, now and then a longer pause, and hold it until it is taken.
  // now = 1 means that the caller is at a falling edge already.
  task automatic send(input logic [WIDTH-1:0] value, input bit no_gap = 1'b0, input bit now = 1'b0);
    if (!now) begin
      @(negedge clk);
      if (!no_gap) begin
        while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          @(negedge clk);
        end
        if (pause_per_mille > 0 && $urandom_range(999) < pause_per_mille) begin
          repeat ($urandom_range(pause_cycles, 1)) begin
            @(negedge clk);
          end
        end
      end
    end
    offered = 1'b1;
    valid <= 1'b1;
    data <= value;
    @(posedge clk);
    while (!ready) begin
      @(posedge clk);
    end
    offered = 1'b0;
  endtask

endmodule
