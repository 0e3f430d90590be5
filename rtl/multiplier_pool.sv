module multiplier_pool #(
  parameter int NUM_MULTIPLIERS = 8,
  parameter int PRODUCTS = 31,
  parameter int SOURCES = 40,
  parameter int SOURCE_BITS = 6,
  parameter int PHASES = (PRODUCTS + NUM_MULTIPLIERS - 1) / NUM_MULTIPLIERS,
  parameter logic [SOURCE_BITS*PRODUCTS-1:0] OPERAND_A = '0,
  parameter logic [SOURCE_BITS*PRODUCTS-1:0] OPERAND_B = '0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic run,
  input  logic [PHASES-1:0] phase_now,
  input  logic [PHASES-1:0] phase_clk,
  input  logic [SOURCES-1:0][16:0] sources,
  output logic [PRODUCTS-1:0][33:0] products
);

  // multiplier m takes a run of consecutive products, one per phase, so that
  // neighbours in the product list that share an operand share its mux input
  localparam int BASE = PRODUCTS / NUM_MULTIPLIERS;
  localparam int EXTRA = PRODUCTS % NUM_MULTIPLIERS;

  function automatic int first_product(int multiplier);
    if (multiplier <= EXTRA) begin
      return multiplier * (BASE + 1);
    end
    return EXTRA * (BASE + 1) + (multiplier - EXTRA) * BASE;
  endfunction

  function automatic int multiplier_of(int product);
    int result;
    result = 0;
    for (int m = 1; m < NUM_MULTIPLIERS; m++) begin
      if (product >= first_product(m)) begin
        result = m;
      end
    end
    return result;
  endfunction

  function automatic int landing_phase(int product);
    return (product - first_product(multiplier_of(product)) + 2) % PHASES;
  endfunction

  function automatic logic [PHASES-1:0] phases_selecting(int multiplier, int source, bit second);
    logic [PHASES-1:0] mask;
    logic [SOURCE_BITS-1:0] entry;
    mask = '0;
    for (int p = first_product(multiplier); p < first_product(multiplier + 1); p++) begin
      entry = second ? OPERAND_B[SOURCE_BITS*p +: SOURCE_BITS] : OPERAND_A[SOURCE_BITS*p +: SOURCE_BITS];
      if (int'(entry) == source) begin
        mask[p - first_product(multiplier)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // operand and carry-save registers load every running cycle
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  logic [NUM_MULTIPLIERS-1:0][33:0] multiplier_out;

  for (genvar m = 0; m < NUM_MULTIPLIERS; m++) begin : g_multiplier
    logic [SOURCES-1:0] select_a;
    logic [SOURCES-1:0] select_b;
    logic [16:0] next_a;
    logic [16:0] next_b;
    logic [16:0] operand_a;
    logic [16:0] operand_b;

    for (genvar s = 0; s < SOURCES; s++) begin : g_select
      localparam logic [PHASES-1:0] MASK_A = phases_selecting(m, s, 1'b0);
      localparam logic [PHASES-1:0] MASK_B = phases_selecting(m, s, 1'b1);
      assign select_a[s] = |(phase_now & MASK_A);
      assign select_b[s] = |(phase_now & MASK_B);
    end

    always_comb begin
      next_a = '0;
      next_b = '0;
      for (int s = 0; s < SOURCES; s++) begin
        next_a = next_a | (sources[s] & {17{select_a[s]}});
        next_b = next_b | (sources[s] & {17{select_b[s]}});
      end
    end

    always_ff @(posedge operand_clk) begin
      operand_a <= next_a;
      operand_b <= next_b;
    end

    booth_multiplier u_multiplier (
      .clk(operand_clk),
      .multiplicand(operand_a),
      .multiplier(operand_b),
      .product(multiplier_out[m])
    );
  end

  // a product lands two cycles after its operands were taken
  for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
    localparam int LANDING = landing_phase(p);
    logic [33:0] held;

    always_ff @(posedge phase_clk[LANDING]) begin
      held <= multiplier_out[multiplier_of(p)];
    end

    assign products[p] = held;
  end

endmodule
