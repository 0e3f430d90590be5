module integral_bank (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic bld_req,
  input  logic bld_write,
  input  logic [8:0] bld_addr,
  input  logic [63:0] bld_wdata,
  input  logic sch_req,
  input  logic [8:0] sch_addr,
  output logic sch_grant,
  output logic [63:0] rdata
);

  logic [63:0] sram_rdata;

  // the builder owns the cycle whenever it asks
  assign sch_grant = sch_req && !bld_req;

  sram_512x64 u_sram (
    .clk(clk),
    .enable(bld_req || sch_req),
    .write(bld_req && bld_write),
    .addr(bld_req ? bld_addr : sch_addr),
    .wdata(bld_wdata),
    .rdata(sram_rdata)
  );

  // read data capture, no logic ahead of it
  always_ff @(posedge clk) begin
    rdata <= sram_rdata;
  end

endmodule
