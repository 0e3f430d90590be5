module packet_store #(
  parameter int WIDTH = 31
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [15:0] write,
  input  logic [WIDTH-1:0] even_data,
  input  logic [WIDTH-1:0] odd_data,
  input  logic [3:0] read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] words [16];

  for (genvar k = 0; k < 16; k++) begin : g_word
    logic word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(write[k]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= (k % 2 == 0) ? even_data : odd_data;
    end

    assign words[k] = word;
  end

  assign read_data = words[read_index];

endmodule
