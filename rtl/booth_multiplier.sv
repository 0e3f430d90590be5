module booth_multiplier (
  input  logic clk,
  input  logic [16:0] multiplicand,
  input  logic [16:0] multiplier,
  output logic [33:0] product
);

  function automatic logic [1:0][33:0] compress(logic [33:0] x, logic [33:0] y, logic [33:0] z);
    logic [1:0][33:0] result;
    result[0] = x ^ y ^ z;
    result[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return result;
  endfunction

  // each partial product carries an inverted sign bit instead of its sign
  // extension, and the constant in the last row restores the sum
  function automatic logic [33:0] sign_correction();
    logic [33:0] result;
    result = '0;
    for (int i = 0; i < 9; i++) begin
      result = result - (34'd1 << (17 + 2 * i));
    end
    return result;
  endfunction

  // radix-4 digits
  logic [18:0] padded;
  logic [8:0] negative;
  logic [9:0][33:0] rows;
  logic [33:0] negative_bits;

  assign padded = {multiplier[16], multiplier, 1'b0};

  for (genvar i = 0; i < 9; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    logic single;
    logic double;
    logic [17:0] magnitude;
    logic [17:0] partial;

    assign high = padded[2*i+2];
    assign middle = padded[2*i+1];
    assign low = padded[2*i];
    assign negative[i] = high && !(middle && low);
    assign single = middle ^ low;
    assign double = (high && !middle && !low) || (!high && middle && low);
    assign magnitude = single ? {multiplicand[16], multiplicand} : (double ? {multiplicand, 1'b0} : 18'd0);
    assign partial = negative[i] ? ~magnitude : magnitude;
    assign rows[i] = 34'({!partial[17], partial[16:0]}) << (2 * i);
    assign negative_bits[2*i] = negative[i];
    assign negative_bits[2*i+1] = 1'b0;
  end

  assign negative_bits[33:18] = '0;
  assign rows[9] = sign_correction() | negative_bits;

  // carry-save reduction, ten rows to two
  logic [1:0][33:0] level1_a;
  logic [1:0][33:0] level1_b;
  logic [1:0][33:0] level1_c;
  logic [1:0][33:0] level2_a;
  logic [1:0][33:0] level2_b;
  logic [1:0][33:0] level3;
  logic [1:0][33:0] level4;
  logic [1:0][33:0] level5;
  logic [33:0] sum;
  logic [33:0] carry;

  assign level1_a = compress(rows[0], rows[1], rows[2]);
  assign level1_b = compress(rows[3], rows[4], rows[5]);
  assign level1_c = compress(rows[6], rows[7], rows[8]);
  assign level2_a = compress(level1_a[0], level1_a[1], level1_b[0]);
  assign level2_b = compress(level1_b[1], level1_c[0], level1_c[1]);
  assign level3 = compress(level2_a[0], level2_a[1], level2_b[0]);
  assign level4 = compress(level3[0], level3[1], level2_b[1]);
  assign level5 = compress(level4[0], level4[1], rows[9]);

  // a 17 x 17 multiply does not fit one cycle at the slow corner, so the partial
  // products are reduced to carry-save form in the first cycle and added in the second
  always_ff @(posedge clk) begin
    sum <= level5[0];
    carry <= level5[1];
  end

  assign product = sum + carry;

endmodule
