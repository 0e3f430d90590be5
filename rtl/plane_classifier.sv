module plane_classifier
  import barbtail_pkg::*;
#(
  parameter int HEIGHT_HOPS = 1,
  parameter int ROTATED_HOPS = 1,
  parameter int SQUARE_HOPS = 1
) (
  input  logic rst_n,

  input  logic position_clk,
  input  logic height_operand_clk,
  input  logic height_sum_clk,
  input  logic height_round_clk,
  input  logic height_clk,
  input  logic rotation_sum_clk,
  input  logic rotation_round_clk,
  input  logic rotated_clk,
  input  logic square_clk,
  input  logic boundary_clk,
  input  logic out_clk,

  input  logic [14:0] depth,
  input  logic [1:0][31:0] position_products,
  input  logic [2:0][31:0] height_products,
  input  logic [2:0][2:0][31:0] rotation_products,
  input  logic [2:0][30:0] square_products,
  input  logic [1:0][31:0] threshold_products,
  input  logic normal_valid,

  output logic [15:0] position_x,
  output logic [15:0] position_y,
  output logic [14:0] position_z,
  output logic [2:0][15:0] rotated,
  output logic [15:0] norm16,

  output logic [1:0] cls,
  output logic [15:0] height,
  output logic [2:0][15:0] w
);

  // round half away from zero by a constant shift
  function automatic logic [33:0] round_away(logic [33:0] value, int shift);
    logic [33:0] bias;
    bias = value[33] ? (34'd1 << (shift - 1)) - 34'd1 : 34'd1 << (shift - 1);
    return 34'(signed'(value + bias) >>> shift);
  endfunction

  function automatic logic [15:0] saturate16(logic [33:0] value);
    if (signed'(value) > 34'sd32767) begin
      return 16'h7FFF;
    end
    if (signed'(value) < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [33:0] widen(logic [31:0] value);
    return {{2{value[31]}}, value};
  endfunction

  // back-projected position
  logic [15:0] position_x_round;
  logic [15:0] position_y_round;

  always_ff @(posedge position_clk) begin
    position_x_round <= saturate16(round_away(widen(position_products[0]), 15));
    position_y_round <= saturate16(round_away(widen(position_products[1]), 15));
  end

  always_ff @(posedge height_operand_clk) begin
    position_x <= position_x_round;
    position_y <= position_y_round;
    position_z <= 15'(({1'b0, depth} + 16'd1) >> 1);
  end

  // height row of the frame matrix
  logic [33:0] height_sum;
  logic [33:0] height_rounded;
  logic [15:0] height_value;
  logic [15:0] height_delayed;

  always_ff @(posedge height_sum_clk) begin
    height_sum <= widen(height_products[0]) + widen(height_products[1]) + widen(height_products[2]);
  end

  always_ff @(posedge height_round_clk) begin
    height_rounded <= round_away(height_sum, 14);
  end

  always_ff @(posedge height_clk) begin
    height_value <= saturate16(height_rounded);
  end

  window_delay #(
    .WIDTH(16),
    .DEPTH(HEIGHT_HOPS)
  ) u_height_delay (
    .clk(boundary_clk),
    .d(height_value),
    .q(height_delayed)
  );

  // rotation into the world frame
  logic [2:0][33:0] rotation_sum;
  logic [2:0][33:0] rotation_rounded;
  logic [2:0][15:0] rotated_delayed;

  for (genvar i = 0; i < 3; i++) begin : g_row
    always_ff @(posedge rotation_sum_clk) begin
      rotation_sum[i] <= widen(rotation_products[i][0]) + widen(rotation_products[i][1])
                         + widen(rotation_products[i][2]);
    end

    always_ff @(posedge rotation_round_clk) begin
      rotation_rounded[i] <= round_away(rotation_sum[i], 15);
    end

    always_ff @(posedge rotated_clk) begin
      rotated[i] <= saturate16(rotation_rounded[i]);
    end
  end

  window_delay #(
    .WIDTH(48),
    .DEPTH(ROTATED_HOPS)
  ) u_rotated_delay (
    .clk(boundary_clk),
    .d(rotated),
    .q(rotated_delayed)
  );

  // squared norm, with the vertical square kept apart
  logic [31:0] square_sum;
  logic [31:0] off_vertical;
  logic [30:0] vertical_square;
  logic [31:0] off_vertical_delayed;
  logic [30:0] vertical_square_delayed;
  logic norm16_zero_delayed;

  assign square_sum = 32'(square_products[0]) + 32'(square_products[1]) + 32'(square_products[2]) + 32'h8000;

  always_ff @(posedge square_clk) begin
    norm16 <= 16'(square_sum >> 16);
    off_vertical <= 32'(square_products[0]) + 32'(square_products[2]);
    vertical_square <= square_products[1];
  end

  window_delay #(
    .WIDTH(64),
    .DEPTH(SQUARE_HOPS)
  ) u_square_delay (
    .clk(boundary_clk),
    .d({off_vertical, vertical_square, norm16 == 16'd0}),
    .q({off_vertical_delayed, vertical_square_delayed, norm16_zero_delayed})
  );

  // thresholds and class
  logic [1:0] class_next;

  always_comb begin
    if (!normal_valid || norm16_zero_delayed) begin
      class_next = CLASS_INVALID;
    end else if (off_vertical_delayed <= threshold_products[0]) begin
      class_next = CLASS_HORIZONTAL;
    end else if (32'(vertical_square_delayed) <= threshold_products[1]) begin
      class_next = CLASS_VERTICAL;
    end else begin
      class_next = CLASS_INTERMEDIATE;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      cls <= CLASS_INVALID;
    end else begin
      cls <= class_next;
    end
  end

  // a class 0 point reports a zero normal
  always_ff @(posedge out_clk) begin
    height <= height_delayed;
    w <= class_next == CLASS_INVALID ? '0 : rotated_delayed;
  end

endmodule
