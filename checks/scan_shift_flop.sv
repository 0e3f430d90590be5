`timescale 1ns/10ps

module scan_shift_flop #(
  parameter int DRIVE = 1
) (
  output wire Q,
  input wire CLK,
  input wire D,
  input wire RESET_B,
  input wire SCD,
  input wire SCE
);

  wire cell_q;

  if (DRIVE == 2) begin : g_drive2
    sg13g2_sdfrbpq_2 u_cell (
      .Q(cell_q),
      .CLK(CLK),
      .D(D),
      .RESET_B(RESET_B),
      .SCD(SCD),
      .SCE(SCE)
    );
  end else begin : g_drive1
    sg13g2_sdfrbpq_1 u_cell (
      .Q(cell_q),
      .CLK(CLK),
      .D(D),
      .RESET_B(RESET_B),
      .SCD(SCD),
      .SCE(SCE)
    );
  end

  // The kit model changes Q in the time step of the clock edge, and a flop whose clock comes a few buffers later
  // would then take the new value. Q is held back 0.1 ns so that every capture sees the old one.
  assign #0.1 Q = cell_q;

endmodule
