`timescale 1ps/1fs

module hoc_xprop_tb;

  localparam real HALF_PERIOD = 338.985;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int SYNC_CYCLES = 4;
  localparam int CHECK_CYCLES = 256;

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    cfg_clk = !cfg_clk;
    #HALF_PERIOD;
    clk = 1'b0;
  end

  // inputs held at known values
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [31:0] isp_tdata = '0;
  logic        isp_tvalid = 1'b0;
  logic        isp_tlast = 1'b0;
  logic [12:0] isp_tuser = '0;
  logic [63:0] pass_tdata = '0;
  logic        pass_tvalid = 1'b0;
  logic        pass_tlast = 1'b0;
  logic [8:0]  pass_tuser = '0;
  logic [79:0] virt_tdata = '0;
  logic        virt_tvalid = 1'b0;
  logic        virt_tlast = 1'b0;
  logic [8:0]  virt_tuser = '0;
  logic        comp_tready = 1'b1;
  logic        mask_tready = 1'b1;
  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_bready = 1'b1;
  logic [15:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_rready = 1'b1;

  // outputs
  logic [15:0] scan_out;
  logic        isp_tready;
  logic        pass_tready;
  logic        virt_tready;
  logic [63:0] comp_tdata;
  logic        comp_tvalid;
  logic        comp_tlast;
  logic [8:0]  comp_tuser;
  logic [31:0] mask_tdata;
  logic        mask_tvalid;
  logic        mask_tlast;
  logic [8:0]  mask_tuser;
  logic        axil_awready;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;

  hoc dut (.*);

  // resets at their minimum lengths from time 0, released on a falling edge of clk
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    @(negedge clk);
    cfg_rst_n = 1'b1;
  end

  // unknown controls, by the cycle each was first seen
  int first_unknown [string];
  int cycle = 0;

  function automatic void note(string name, logic [15:0] value);
    if ($isunknown(value) && !first_unknown.exists(name)) begin
      first_unknown[name] = cycle;
      $display("cycle %0d: %s is %b at %0t", cycle, name, value, $realtime);
    end
  endfunction

  // Checks start as the core leaves reset, while the configuration logic is still in it, so that an
  // unknown flushed out of a pipeline just after the core reset is seen too.
  initial begin
    $timeformat(-12, 2, " ps", 0);
    wait (rst_n);
    repeat (SYNC_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      cycle++;
      note("isp_tready", isp_tready);
      note("pass_tready", pass_tready);
      note("virt_tready", virt_tready);
      note("comp_tvalid", comp_tvalid);
      note("comp_tlast", comp_tlast);
      note("comp_tuser", comp_tuser);
      note("mask_tvalid", mask_tvalid);
      note("mask_tlast", mask_tlast);
      note("mask_tuser", mask_tuser);
      note("axil_awready", axil_awready);
      note("axil_wready", axil_wready);
      note("axil_arready", axil_arready);
      note("axil_bvalid", axil_bvalid);
      note("axil_rvalid", axil_rvalid);
      note("scan_out", scan_out);
    end

    if (first_unknown.num() == 0) begin
      $display("XPROP PASS: %0d cycles from the end of the core reset, every control output known", CHECK_CYCLES);
    end else begin
      foreach (first_unknown[name]) begin
        $display("unknown: %s from cycle %0d", name, first_unknown[name]);
      end
      $error("XPROP FAIL: %0d control outputs unknown", first_unknown.num());
    end
    $finish;
  end

endmodule
