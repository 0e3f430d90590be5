module bench_ahb_master (
  input  logic hclk,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic hreadyout,
  input  logic hresp
);

  int errors = 0;
  bit busy = 1'b0;
  logic [31:0] sampled;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t ahb %m: %s", $realtime, text);
    end
  endfunction

  // the bus changes on the falling edge of hclk and is sampled on the rising edge
  task automatic address_phase(input logic [11:0] address, input logic write);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'd2;
  endtask

  task automatic idle_phase();
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
  endtask

  // the slave has no wait states, so a low hreadyout is reported and then waited out
  task automatic end_of_phase();
    @(posedge hclk);
    while (!hreadyout) begin
      report("hreadyout low");
      @(posedge hclk);
    end
    if (hresp) begin
      report("hresp not OKAY");
    end
    sampled = hrdata;
    @(negedge hclk);
  endtask

  task automatic claim();
    while (busy) begin
      @(negedge hclk);
    end
    busy = 1'b1;
    @(negedge hclk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    claim();
    address_phase(address, 1'b1);
    end_of_phase();
    hwdata <= value;
    idle_phase();
    end_of_phase();
    busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    claim();
    address_phase(address, 1'b0);
    end_of_phase();
    idle_phase();
    end_of_phase();
    value = sampled;
    busy = 1'b0;
  endtask

  // back-to-back transfers, one address phase per hclk cycle, started at once because the caller is at a
  // falling edge. read_value gets one entry per transfer: the read data, or the value of a write.
  task automatic sequence_now(input logic [11:0] address[$], input logic write[$], input logic [31:0] value[$],
                              output logic [31:0] read_value[$]);
    busy = 1'b1;
    read_value.delete();
    for (int k = 0; k <= address.size(); k++) begin
      if (k < address.size()) begin
        address_phase(address[k], write[k]);
      end else begin
        idle_phase();
      end
      end_of_phase();
      if (k > 0) begin
        read_value.push_back(write[k - 1] ? value[k - 1] : sampled);
      end
      hwdata <= (k < address.size() && write[k]) ? value[k] : 32'd0;
    end
    busy = 1'b0;
  endtask

endmodule
