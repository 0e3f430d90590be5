module integral_bank (
  input  logic clk,
  input  logic rst_n,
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

  // read data capture
  // The macro output changes only after a clocked access, so capturing it in the cycle after an access alone gives
  // the same word as capturing it every cycle, and the capture register can be clock gated.
  logic accessed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accessed <= 1'b0;
    end else begin
      accessed <= bld_req || sch_req;
    end
  end

  always_ff @(posedge clk) begin
    if (accessed) begin
      rdata <= sram_rdata;
    end
  end

endmodule
