module hoc_tb_axil_monitor (
  input logic clk,
  input logic enable,
  input logic exempt,
  input logic awvalid,
  input logic awready,
  input logic wvalid,
  input logic wready,
  input logic bvalid,
  input logic bready,
  input logic [1:0] bresp,
  input logic arvalid,
  input logic arready,
  input logic rvalid,
  input logic rready,
  input logic [31:0] rdata,
  input logic [1:0] rresp,
  output int errors
);

  int addresses_open = 0;
  int data_open = 0;
  int reads_open = 0;
  logic b_pending = 1'b0;
  logic r_pending = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;
  int reported = 0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    if (reported < 10) $display("%0.3f ns: ERROR axil: %s", $realtime, message);
    reported++;
  endtask

  always @(posedge clk) begin
    if (!enable || exempt) begin
      addresses_open <= 0;
      data_open <= 0;
      reads_open <= 0;
      b_pending <= 1'b0;
      r_pending <= 1'b0;
    end else begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid})) begin
        report("ready or valid output unknown");
      end

      // responses held until taken
      if (b_pending && (bvalid !== 1'b1 || bresp !== held_bresp)) begin
        report("bvalid dropped or bresp changed while bready was low");
      end
      if (r_pending && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata)) begin
        report("rvalid dropped or read data changed while rready was low");
      end

      // responses only for accepted requests
      if (bvalid === 1'b1 && (addresses_open == 0 || data_open == 0)) begin
        report("write response without an accepted address and data");
      end
      if (rvalid === 1'b1 && reads_open == 0) begin
        report("read response without an accepted address");
      end
      if (bvalid === 1'b1 && bresp !== 2'd0 && bresp !== 2'd2) begin
        report($sformatf("bresp %0d is neither OKAY nor SLVERR", bresp));
      end
      if (rvalid === 1'b1 && rresp !== 2'd0 && rresp !== 2'd2) begin
        report($sformatf("rresp %0d is neither OKAY nor SLVERR", rresp));
      end

      addresses_open <= addresses_open + int'(awvalid && awready === 1'b1) - int'(bvalid === 1'b1 && bready);
      data_open <= data_open + int'(wvalid && wready === 1'b1) - int'(bvalid === 1'b1 && bready);
      reads_open <= reads_open + int'(arvalid && arready === 1'b1) - int'(rvalid === 1'b1 && rready);
      b_pending <= bvalid === 1'b1 && !bready;
      r_pending <= rvalid === 1'b1 && !rready;
      held_bresp <= bresp;
      held_rresp <= rresp;
      held_rdata <= rdata;
    end
  end

endmodule
