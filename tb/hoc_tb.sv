`timescale 1ns/1ps

module hoc_tb;

  localparam int ISP_BEATS = 576;
  localparam int PIXEL_BEATS = 8192;
  localparam int MASK_BEATS = 64;
  localparam int WEIGHT_WORDS = 768;
  localparam int MAX_TILES = 12;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_BAND = 16'h000c;
  localparam logic [15:0] ADDR_DEPTH = 16'h0010;
  localparam logic [15:0] ADDR_CHANNELS = 16'h0014;
  localparam logic [15:0] ADDR_BLEND = 16'h0018;
  localparam logic [15:0] ADDR_MISMATCH = 16'h001c;
  localparam logic [15:0] ADDR_TILES = 16'h0020;
  localparam logic [15:0] ADDR_WEIGHT = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h484f_4302;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int EITHER = -2;
  localparam int LOST = -1;

  localparam logic [31:0] STATUS_BUSY = 32'd1;
  localparam logic [31:0] STATUS_WINDOW_OPEN = 32'd2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'd4;

  localparam int ZERO_MASK = -1;
  localparam int PAIRED_OR_ZERO = -2;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic [31:0] isp_tdata = '0;
  logic isp_tvalid = 1'b0;
  wire isp_tready;
  logic isp_tlast = 1'b0;
  logic [12:0] isp_tuser = '0;

  logic [63:0] pass_tdata = '0;
  logic pass_tvalid = 1'b0;
  wire pass_tready;
  logic pass_tlast = 1'b0;
  logic [8:0] pass_tuser = '0;

  logic [79:0] virt_tdata = '0;
  logic virt_tvalid = 1'b0;
  wire virt_tready;
  logic virt_tlast = 1'b0;
  logic [8:0] virt_tuser = '0;

  wire [63:0] comp_tdata;
  wire comp_tvalid;
  logic comp_tready = 1'b1;
  wire comp_tlast;
  wire [8:0] comp_tuser;

  wire [31:0] mask_tdata;
  wire mask_tvalid;
  logic mask_tready = 1'b1;
  wire mask_tlast;
  wire [8:0] mask_tuser;

  logic [15:0] axil_awaddr = '0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  wire [1:0] axil_bresp;
  wire axil_bvalid;
  logic axil_bready = 1'b1;
  logic [15:0] axil_araddr = '0;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_rvalid;
  logic axil_rready = 1'b1;

  // the block sees every input change on the falling edge of clk, clear of the rising edges of both clocks
  // and of the gated clocks behind them
  logic port_rst_n;
  logic port_cfg_rst_n;
  logic port_scan_en;
  logic [15:0] port_scan_in;
  logic [31:0] port_isp_tdata;
  logic port_isp_tvalid;
  logic port_isp_tlast;
  logic [12:0] port_isp_tuser;
  logic [63:0] port_pass_tdata;
  logic port_pass_tvalid;
  logic port_pass_tlast;
  logic [8:0] port_pass_tuser;
  logic [79:0] port_virt_tdata;
  logic port_virt_tvalid;
  logic port_virt_tlast;
  logic [8:0] port_virt_tuser;
  logic port_comp_tready;
  logic port_mask_tready;
  logic [15:0] port_axil_awaddr;
  logic port_axil_awvalid;
  logic [31:0] port_axil_wdata;
  logic [3:0] port_axil_wstrb;
  logic port_axil_wvalid;
  logic port_axil_bready;
  logic [15:0] port_axil_araddr;
  logic port_axil_arvalid;
  logic port_axil_rready;

  task automatic copy_ports();
    port_rst_n <= rst_n;
    port_cfg_rst_n <= cfg_rst_n;
    port_scan_en <= scan_en;
    port_scan_in <= scan_in;
    port_isp_tdata <= isp_tdata;
    port_isp_tvalid <= isp_tvalid;
    port_isp_tlast <= isp_tlast;
    port_isp_tuser <= isp_tuser;
    port_pass_tdata <= pass_tdata;
    port_pass_tvalid <= pass_tvalid;
    port_pass_tlast <= pass_tlast;
    port_pass_tuser <= pass_tuser;
    port_virt_tdata <= virt_tdata;
    port_virt_tvalid <= virt_tvalid;
    port_virt_tlast <= virt_tlast;
    port_virt_tuser <= virt_tuser;
    port_comp_tready <= comp_tready;
    port_mask_tready <= mask_tready;
    port_axil_awaddr <= axil_awaddr;
    port_axil_awvalid <= axil_awvalid;
    port_axil_wdata <= axil_wdata;
    port_axil_wstrb <= axil_wstrb;
    port_axil_wvalid <= axil_wvalid;
    port_axil_bready <= axil_bready;
    port_axil_araddr <= axil_araddr;
    port_axil_arvalid <= axil_arvalid;
    port_axil_rready <= axil_rready;
  endtask

  always @(negedge clk) copy_ports();

  initial begin
    #0.1;
    copy_ports();
  end


  hoc dut (
    .clk(clk),
    .rst_n(port_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(port_cfg_rst_n),
    .scan_en(port_scan_en),
    .scan_in(port_scan_in),
    .scan_out(scan_out),
    .isp_tdata(port_isp_tdata),
    .isp_tvalid(port_isp_tvalid),
    .isp_tready(isp_tready),
    .isp_tlast(port_isp_tlast),
    .isp_tuser(port_isp_tuser),
    .pass_tdata(port_pass_tdata),
    .pass_tvalid(port_pass_tvalid),
    .pass_tready(pass_tready),
    .pass_tlast(port_pass_tlast),
    .pass_tuser(port_pass_tuser),
    .virt_tdata(port_virt_tdata),
    .virt_tvalid(port_virt_tvalid),
    .virt_tready(virt_tready),
    .virt_tlast(port_virt_tlast),
    .virt_tuser(port_virt_tuser),
    .comp_tdata(comp_tdata),
    .comp_tvalid(comp_tvalid),
    .comp_tready(port_comp_tready),
    .comp_tlast(comp_tlast),
    .comp_tuser(comp_tuser),
    .mask_tdata(mask_tdata),
    .mask_tvalid(mask_tvalid),
    .mask_tready(port_mask_tready),
    .mask_tlast(mask_tlast),
    .mask_tuser(mask_tuser),
    .axil_awaddr(port_axil_awaddr),
    .axil_awvalid(port_axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(port_axil_wdata),
    .axil_wstrb(port_axil_wstrb),
    .axil_wvalid(port_axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(port_axil_bready),
    .axil_araddr(port_axil_araddr),
    .axil_arvalid(port_axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(port_axil_rready)
  );

  // clocks
  real period_ns = 0.67797;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  int cycle = 0;
  int cfg_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  // case data
  logic [63:0] weights [WEIGHT_WORDS];
  logic [31:0] tile_info [MAX_TILES * 8];
  logic [31:0] isp_data [MAX_TILES * ISP_BEATS];
  logic [63:0] pass_data [PIXEL_BEATS];
  logic [79:0] virt_data [PIXEL_BEATS];
  logic [31:0] mask_data [MAX_TILES * MASK_BEATS];
  logic [63:0] comp_data [MAX_TILES * PIXEL_BEATS];
  logic [63:0] zero_data [PIXEL_BEATS];
  int case_tiles = 0;

  int tag_content [256];

  // run state
  string test_name = "";
  string case_root = "tests/cases/";
  int errors = 0;
  int comp_monitor_errors;
  int mask_monitor_errors;
  int axil_monitor_errors;
  logic checks_on = 1'b0;
  int watchdog_cycles = 1500000;
  int last_progress = 0;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] word;
    word = random_word();
    return low + int'(word % (high - low + 1));
  endfunction

  function automatic logic [63:0] random_long();
    logic [63:0] value;
    value[31:0] = random_word();
    value[63:32] = random_word();
    return value;
  endfunction

  task automatic finish_run();
    int total;
    total = errors + comp_monitor_errors + mask_monitor_errors + axil_monitor_errors;
    $display("run %s ended at cycle %0d: %0d bench errors, %0d protocol errors", test_name, cycle, errors,
             comp_monitor_errors + mask_monitor_errors + axil_monitor_errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns, cycle %0d: ERROR %s", $realtime, cycle, message);
    if (errors >= 40) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic note(input string message);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [8];
    folder = {case_root, name, "/"};
    files = '{"weights.hex", "tiles.hex", "isp.hex", "pass.hex", "virt.hex", "mask_expected.hex",
              "comp_expected.hex", "comp_zero.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail({"missing case file ", folder, files[i]});
        finish_run();
      end
    end
    for (int i = 0; i < MAX_TILES * 8; i++) tile_info[i] = '1;
    weights[WEIGHT_WORDS - 1] = '1;
    pass_data[PIXEL_BEATS - 1] = '1;
    virt_data[PIXEL_BEATS - 1] = '1;
    zero_data[PIXEL_BEATS - 1] = '1;
    $readmemh({folder, "weights.hex"}, weights);
    $readmemh({folder, "tiles.hex"}, tile_info);
    $readmemh({folder, "isp.hex"}, isp_data);
    $readmemh({folder, "pass.hex"}, pass_data);
    $readmemh({folder, "virt.hex"}, virt_data);
    $readmemh({folder, "mask_expected.hex"}, mask_data);
    $readmemh({folder, "comp_expected.hex"}, comp_data);
    $readmemh({folder, "comp_zero.hex"}, zero_data);
    case_tiles = 0;
    while (case_tiles < MAX_TILES && tile_info[case_tiles * 8] !== 32'hffff_ffff) case_tiles++;
    if (case_tiles == 0 || weights[WEIGHT_WORDS - 1] !== 64'd0 || pass_data[PIXEL_BEATS - 1] === '1 ||
        virt_data[PIXEL_BEATS - 1] === '1 || zero_data[PIXEL_BEATS - 1][63:62] !== 2'b00) begin
      fail({"case files of ", name, " are short or malformed"});
      finish_run();
    end
    $display("case %s: %0d tiles", name, case_tiles);
  endtask

  function automatic logic [7:0] case_tag(input int content);
    return tile_info[content * 8][7:0];
  endfunction

  function automatic logic [3:0] case_edges(input int content);
    return tile_info[content * 8 + 1][3:0];
  endfunction

  // reset tracking
  logic rst_n_seen = 1'b1;
  logic cfg_rst_n_seen = 1'b1;
  int core_fall = -100;
  int core_rise = -50;
  int cfg_fall = -100;
  int cfg_rise = -50;
  int core_resets = 0;
  logic core_quiet_reported = 1'b0;
  logic cfg_quiet_reported = 1'b0;

  always @(posedge clk) begin
    if (!port_rst_n && rst_n_seen) begin
      core_fall <= cycle;
      core_resets <= core_resets + 1;
      core_quiet_reported <= 1'b0;
    end
    if (port_rst_n && !rst_n_seen) core_rise <= cycle;
    rst_n_seen <= port_rst_n;
  end

  always @(posedge cfg_clk) begin
    if (!port_cfg_rst_n && cfg_rst_n_seen) begin
      cfg_fall <= cfg_cycle;
      cfg_quiet_reported <= 1'b0;
    end
    if (port_cfg_rst_n && !cfg_rst_n_seen) cfg_rise <= cfg_cycle;
    cfg_rst_n_seen <= port_cfg_rst_n;
  end

  // a margin of one cycle on each side of the synchronizer delay of four
  wire core_quiet = (cycle >= core_fall + 6) && (core_fall >= core_rise || cycle <= core_rise + 3);
  wire cfg_quiet = (cfg_cycle >= cfg_fall + 6) && (cfg_fall >= cfg_rise || cfg_cycle <= cfg_rise + 3);
  wire core_exempt = !port_rst_n || !rst_n_seen || (cycle <= core_rise + 4);
  wire cfg_exempt = !port_cfg_rst_n || !cfg_rst_n_seen || (cfg_cycle <= cfg_rise + 4);

  // debug trace of the AXI4-Lite port
  logic trace_axil = 1'b0;
  initial trace_axil = $test$plusargs("trace_axil");
  always @(posedge cfg_clk) begin
    if (trace_axil && (port_axil_awvalid || port_axil_wvalid || axil_bvalid || port_axil_arvalid || axil_rvalid)) begin
      $display("axil %0d: aw %b/%b 0x%04h w %b/%b 0x%08h %b b %b/%b %0d ar %b/%b 0x%04h r %b/%b 0x%08h %0d", cycle,
               port_axil_awvalid, axil_awready, port_axil_awaddr, port_axil_wvalid, axil_wready, port_axil_wdata, port_axil_wstrb,
               axil_bvalid, port_axil_bready, axil_bresp, port_axil_arvalid, axil_arready, port_axil_araddr, axil_rvalid,
               port_axil_rready, axil_rdata, axil_rresp);
    end
  end

  always @(posedge clk) begin
    if (core_quiet && !core_quiet_reported &&
        {isp_tready, pass_tready, virt_tready, comp_tvalid, mask_tvalid} !== 5'b0) begin
      fail($sformatf("stream port active during core reset (isp_tready %b pass_tready %b virt_tready %b comp_tvalid %b mask_tvalid %b)",
                     isp_tready, pass_tready, virt_tready, comp_tvalid, mask_tvalid));
      core_quiet_reported <= 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_quiet && !cfg_quiet_reported &&
        {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b0) begin
      fail($sformatf("AXI4-Lite port active during configuration reset (awready %b wready %b bvalid %b arready %b rvalid %b)",
                     axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid));
      cfg_quiet_reported <= 1'b1;
    end
  end

  // protocol monitors
  hoc_tb_stream_monitor #(.NAME("comp"), .DATA_WIDTH(64), .USER_WIDTH(9)) comp_monitor (
    .clk(clk),
    .enable(checks_on),
    .exempt(core_exempt),
    .valid(comp_tvalid),
    .ready(port_comp_tready),
    .data(comp_tdata),
    .user(comp_tuser),
    .last(comp_tlast),
    .errors(comp_monitor_errors)
  );

  hoc_tb_stream_monitor #(.NAME("mask"), .DATA_WIDTH(32), .USER_WIDTH(9)) mask_monitor (
    .clk(clk),
    .enable(checks_on),
    .exempt(core_exempt),
    .valid(mask_tvalid),
    .ready(port_mask_tready),
    .data(mask_tdata),
    .user(mask_tuser),
    .last(mask_tlast),
    .errors(mask_monitor_errors)
  );

  hoc_tb_axil_monitor axil_monitor (
    .clk(cfg_clk),
    .enable(checks_on),
    .exempt(cfg_exempt),
    .awvalid(port_axil_awvalid),
    .awready(axil_awready),
    .wvalid(port_axil_wvalid),
    .wready(axil_wready),
    .bvalid(axil_bvalid),
    .bready(port_axil_bready),
    .bresp(axil_bresp),
    .arvalid(port_axil_arvalid),
    .arready(axil_arready),
    .rvalid(axil_rvalid),
    .rready(port_axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp),
    .errors(axil_monitor_errors)
  );

  // AXI4-Lite master
  typedef struct packed {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    int order;
  } write_request_t;

  write_request_t write_requests [$];
  logic [15:0] read_requests [$];
  int write_results [$];
  int read_results [$];
  logic [31:0] read_data [$];
  int write_tickets = 0;
  int read_tickets = 0;

  // one write and one read at a time, each served by a process of its own
  initial begin : write_server
    write_request_t request;
    logic address_done;
    logic data_done;
    logic address_taken;
    logic data_taken;
    int response;
    forever begin
      @(posedge clk);
      if (write_requests.size() == 0) continue;
      request = write_requests.pop_front();
      response = LOST;
      address_done = 1'b0;
      data_done = 1'b0;
      axil_awaddr <= request.address;
      axil_wdata <= request.data;
      axil_wstrb <= request.strobe;
      axil_awvalid <= (request.order != 2);
      axil_wvalid <= (request.order != 1);

      // order 1 sends the address first, order 2 the data first
      while (!(address_done && data_done)) begin
        @(posedge cfg_clk);
        address_taken = port_axil_awvalid && axil_awready === 1'b1;
        data_taken = port_axil_wvalid && axil_wready === 1'b1;
        if (address_taken) begin
          address_done = 1'b1;
          axil_awvalid <= 1'b0;
          if (request.order == 1) axil_wvalid <= 1'b1;
        end
        if (data_taken) begin
          data_done = 1'b1;
          axil_wvalid <= 1'b0;
          if (request.order == 2) axil_awvalid <= 1'b1;
        end
        if (!(address_done && data_done) && !cfg_rst_n) break;
      end

      if (address_done && data_done) begin
        forever begin
          @(posedge cfg_clk);
          if (axil_bvalid === 1'b1 && port_axil_bready) begin
            response = int'(axil_bresp);
            break;
          end
          if (!cfg_rst_n) break;
        end
      end

      if (response == LOST) begin
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
      end else begin
        last_progress = cycle;
      end
      write_results.push_back(response);
    end
  end

  initial begin : read_server
    logic accepted;
    int response;
    logic [31:0] data;
    forever begin
      @(posedge clk);
      if (read_requests.size() == 0) continue;
      axil_araddr <= read_requests.pop_front();
      axil_arvalid <= 1'b1;
      response = LOST;
      data = '0;
      accepted = 1'b0;
      forever begin
        @(posedge cfg_clk);
        if (axil_arready === 1'b1) begin
          accepted = 1'b1;
          axil_arvalid <= 1'b0;
          break;
        end
        if (!cfg_rst_n) break;
      end
      if (accepted) begin
        forever begin
          @(posedge cfg_clk);
          if (axil_rvalid === 1'b1 && port_axil_rready) begin
            data = axil_rdata;
            response = int'(axil_rresp);
            break;
          end
          if (!cfg_rst_n) break;
        end
      end
      if (response == LOST) axil_arvalid <= 1'b0;
      else last_progress = cycle;
      read_data.push_back(data);
      read_results.push_back(response);
    end
  end

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int order, output int response);
    write_request_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = order;
    ticket = write_tickets++;
    write_requests.push_back(request);
    while (write_results.size() <= ticket) @(posedge clk);
    response = write_results[ticket];
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int ticket;
    ticket = read_tickets++;
    read_requests.push_back(address);
    while (read_results.size() <= ticket) @(posedge clk);
    data = read_data[ticket];
    response = read_results[ticket];
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    int response;
    axil_write(address, data, strobe, 0, response);
    if (response != OKAY) fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int response;
    axil_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic check_register_defaults();
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_BAND, 32'hffff_0000);
    reg_check(ADDR_DEPTH, 32'd0);
    reg_check(ADDR_CHANNELS, 32'h0010_1010);
    reg_check(ADDR_BLEND, 32'd8);
    reg_check(ADDR_MISMATCH, 32'd0);
    reg_check(ADDR_TILES, 32'd0);
  endtask

  task automatic wait_window_open(input int limit);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.WINDOW_OPEN still 0 after %0d cycles (STATUS 0x%08h)", limit, status));
        return;
      end
    end while (status !== STATUS_WINDOW_OPEN);
  endtask

  // weight window and its model
  logic [63:0] memory_model [WEIGHT_WORDS];
  logic [63:0] staging_model = '0;

  function automatic logic [15:0] window_address(input int word, input logic high);
    return ADDR_WEIGHT + 16'(word * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) if (strobe[b]) old[8 * b +: 8] = data[8 * b +: 8];
    return old;
  endfunction

  function automatic void model_window_write(input int word, input logic high, input logic [31:0] data,
                                             input logic [3:0] strobe);
    if (!high) begin
      staging_model[31:0] = merge_bytes(staging_model[31:0], data, strobe);
    end else begin
      staging_model[63:32] = merge_bytes(staging_model[63:32], data, strobe);
      memory_model[word] = staging_model;
    end
  endfunction

  task automatic window_half_write(input int word, input logic high, input logic [31:0] data,
                                   input logic [3:0] strobe, input int expected, input int order = 0);
    int response;
    axil_write(window_address(word, high), data, strobe, order, response);
    if (response == OKAY) model_window_write(word, high, data, strobe);
    if (!(response == expected || (expected == EITHER && (response == OKAY || response == SLVERR)))) begin
      fail($sformatf("window write of word %0d %s half (0x%08h, strobe %b) answered %0d, expected %0d",
                     word, high ? "high" : "low", data, strobe, response, expected));
    end
  endtask

  task automatic window_write(input int word, input logic [63:0] data, input int expected = OKAY);
    window_half_write(word, 1'b0, data[31:0], 4'hf, expected);
    window_half_write(word, 1'b1, data[63:32], 4'hf, expected);
  endtask

  task automatic window_half_read(input int word, input logic high, output logic [31:0] data, output int response);
    axil_read(window_address(word, high), data, response);
  endtask

  task automatic window_read(input int word, output logic [63:0] data, input int expected = OKAY);
    int response;
    logic [31:0] half_data;
    for (int half = 0; half < 2; half++) begin
      window_half_read(word, half[0], half_data, response);
      data[32 * half +: 32] = half_data;
      if (response != expected) begin
        fail($sformatf("window read of word %0d half %0d answered %0d, expected %0d", word, half, response, expected));
      end
      if (response == SLVERR && half_data !== 32'd0) begin
        fail($sformatf("window read of word %0d answered SLVERR with data 0x%08h", word, half_data));
      end
    end
  endtask

  task automatic window_check(input int word);
    logic [63:0] data;
    window_read(word, data);
    if (data !== memory_model[word]) begin
      fail($sformatf("weight word %0d reads 0x%016h, expected 0x%016h", word, data, memory_model[word]));
    end
  endtask

  task automatic load_weights();
    for (int w = 0; w < WEIGHT_WORDS; w++) window_write(w, weights[w]);
  endtask

  task automatic check_all_weights();
    for (int w = 0; w < WEIGHT_WORDS; w++) window_check(w);
  endtask

  task automatic write_settings(input int content);
    reg_write(ADDR_BAND, tile_info[content * 8 + 2]);
    reg_write(ADDR_DEPTH, tile_info[content * 8 + 3]);
    reg_write(ADDR_CHANNELS, tile_info[content * 8 + 4]);
    reg_write(ADDR_BLEND, tile_info[content * 8 + 5]);
  endtask

  logic scramble_busy = 1'b0;

  task automatic scramble_settings();
    scramble_busy = 1'b1;
    reg_write(ADDR_BAND, random_word());
    reg_write(ADDR_DEPTH, random_word() & 32'hf);
    reg_write(ADDR_CHANNELS, random_word() & 32'h001f_1f1f);
    reg_write(ADDR_BLEND, random_word() & 32'hf);
    scramble_busy = 1'b0;
  endtask

  // tile cycle counts
`ifdef HOC_COLUMNS
  localparam int COLUMNS = `HOC_COLUMNS;
`else
  localparam int COLUMNS = 8;
`endif

  int isp_first_at [256] = '{default: -1};
  int isp_last_at [256] = '{default: -1};
  int mask_first_at [256] = '{default: -1};
  int pass_offer_at [256] = '{default: -1};
  int virt_offer_at [256] = '{default: -1};
  bit display_idle [256] = '{default: 1'b0};
  int previous_mask_first = -1;
  int mask_tiles_started = 0;
  int comp_tiles_matched = 0;
  int comp_open_at = -1;
  int comp_close_at = -1;
  int comp_ready_low_at = -1;
  int mask_ready_low_at = -1;
  int pixel_slow_at = -1;
  int core_reset_at = -1;
  logic pixel_full_rate = 1'b1;
  int core_counts_checked = 0;
  int display_counts_checked = 0;

  function automatic int channel_count(input logic [31:0] channels, input int layer);
    int count;
    count = int'(channels[8 * layer +: 5]);
    return (count == 0 || count > 16) ? 16 : count;
  endfunction

  // from the cycle in which the core takes the tile to its first mask beat, at 8 columns
  function automatic int core_cycles(input logic [31:0] channels);
    int inputs [4];
    int outputs [4];
    int slots;
    int width;
    int load;
    int total;
    for (int layer = 0; layer < 3; layer++) outputs[layer] = channel_count(channels, layer);
    outputs[3] = 1;
    inputs = '{3, outputs[0], outputs[1], outputs[2]};
    total = 0;
    for (int layer = 0; layer < 4; layer++) begin
      slots = inputs[layer] > 8 ? 18 : 9;
      width = 22 - 2 * layer;
      for (int base = 0; base < outputs[layer]; base += 8) begin
        load = (outputs[layer] - base < 8 ? outputs[layer] - base : 8) * (slots + 1);
        // set-up, load and drain, at least 28 cycles behind an earlier pass
        if (total == 0 || load + 2 > 28) total += load + 2;
        else total += 28;
        total += width * width * slots;
      end
    end
    // last pass to tile end, blend of the last logit, mask stream start
    return total + 22 + 7 + 5;
  endfunction

  // from the first mask beat to the last comp beat
  function automatic int display_cycles(input logic [3:0] edges);
    int reads;
    int skips;
    int fetch;
    // row 0: two mask words and the ring word of each side that is not a frame edge
    reads = 2 + (edges[0] ? 0 : 1) + (edges[1] ? 0 : 1);
    skips = int'(edges[0]) + int'(edges[1]);
    // row -1: three ring words, or row 0 again at the north edge
    if (edges[2]) begin
      reads = 2 * reads;
      skips = 2 * skips;
    end else begin
      reads += 3;
    end
    fetch = 3 * reads + skips + 4;
    return fetch + 1 + 64 + 16 + (PIXEL_BEATS - 1) - 5;
  endfunction

  always @(posedge clk) begin
    if (!port_rst_n) core_reset_at = cycle;
    if (!port_comp_tready) comp_ready_low_at = cycle;
    if (!port_mask_tready) mask_ready_low_at = cycle;
    if (!pixel_full_rate) pixel_slow_at = cycle;
  end

  task automatic timing_isp_beat(input logic [7:0] tag, input int k);
    if (k == 0) begin
      isp_first_at[tag] = cycle;
      isp_last_at[tag] = -1;
    end
    if (k == ISP_BEATS - 1) isp_last_at[tag] = cycle;
  endtask

  task automatic timing_pixel_start(input int s, input logic [7:0] tag);
    if (s == 0) pass_offer_at[tag] = cycle;
    else virt_offer_at[tag] = cycle;
  endtask

  // The core takes a tile 3 cycles after its last ISP beat on an idle core, or 10 cycles before the first
  // mask beat of the tile before when it was loaded behind it. In between the loader's end is not exact.
  task automatic timing_mask_start(input logic [7:0] tag);
    int content;
    int previous;
    int start;
    int expected;
    content = tag_content[tag];
    previous = previous_mask_first > core_reset_at ? previous_mask_first : -1;
    display_idle[tag] = mask_tiles_started == comp_tiles_matched && comp_close_at >= comp_open_at &&
                        comp_close_at < cycle - 5;
    mask_first_at[tag] = cycle;
    previous_mask_first = cycle;
    mask_tiles_started++;

    start = -1;
    if (content >= 0 && isp_last_at[tag] >= 0 && isp_first_at[tag] > core_reset_at) begin
      if (previous < 0 || isp_first_at[tag] > previous) start = isp_last_at[tag] + 3;
      else if (isp_last_at[tag] + 40 <= previous) start = previous - 10;
    end
    if (COLUMNS != 8 || start < 0 || mask_ready_low_at >= start) return;
    expected = core_cycles(tile_info[content * 8 + 4]);
    if (cycle - start != expected) begin
      fail($sformatf("tile 0x%02h took %0d core cycles to its first mask beat, expected %0d (channels 0x%06h)",
                     tag, cycle - start, expected, tile_info[content * 8 + 4]));
    end
    core_counts_checked++;
  endtask

  task automatic timing_comp_start();
    comp_open_at = cycle;
  endtask

  // the mask is ready 5 cycles before its first beat
  task automatic timing_comp_end(input logic [7:0] tag, input logic paired);
    int content;
    int first;
    int ready;
    int expected;
    comp_close_at = cycle;
    if (!paired) return;
    comp_tiles_matched++;
    content = tag_content[tag];
    first = mask_first_at[tag];
    ready = first - 5;
    if (content < 0 || ready <= core_reset_at || !display_idle[tag]) return;
    if (pass_offer_at[tag] <= core_reset_at || pass_offer_at[tag] > first) return;
    if (virt_offer_at[tag] <= core_reset_at || virt_offer_at[tag] > first) return;
    if (comp_ready_low_at >= ready || mask_ready_low_at >= ready || pixel_slow_at >= ready) return;
    expected = display_cycles(case_edges(content));
    if (cycle - first != expected) begin
      fail($sformatf("tile 0x%02h took %0d display cycles from its first mask beat to its last comp beat, expected %0d (edges 0x%0h)",
                     tag, cycle - first, expected, case_edges(content)));
    end
    display_counts_checked++;
  endtask

  task automatic check_counts_done(input int core_tiles, input int display_tiles);
    if (COLUMNS == 8 && core_counts_checked != core_tiles) begin
      fail($sformatf("core cycle count checked on %0d tiles, expected %0d", core_counts_checked, core_tiles));
    end
    if (display_counts_checked != display_tiles) begin
      fail($sformatf("display cycle count checked on %0d tiles, expected %0d", display_counts_checked, display_tiles));
    end
  endtask

  // ISP source
  typedef struct packed {
    int content;
    logic [7:0] tag;
    int beats;
    int stray;
    logic settings;
    logic scramble;
    int present_at;
  } isp_job_t;

  isp_job_t isp_queue [$];
  int isp_gap = 8;
  logic input_junk = 1'b0;
  int isp_jobs_done = 0;
  int isp_tiles_taken = 0;
  int isp_beats_taken = 0;
  int isp_job_first = 0;
  int isp_job_cycles [$];

  function automatic isp_job_t isp_job(input int content, input logic [7:0] tag);
    isp_job_t job;
    job.content = content;
    job.tag = tag;
    job.beats = ISP_BEATS;
    job.stray = 0;
    job.settings = 1'b1;
    job.scramble = 1'b0;
    job.present_at = 0;
    return job;
  endfunction

  initial begin : isp_source
    isp_job_t job;
    int next_cycle;
    int index;
    logic [31:0] junk;
    next_cycle = 0;
    forever begin
      @(posedge clk);
      if (isp_queue.size() == 0) continue;
      job = isp_queue.pop_front();
      tag_content[job.tag] = job.content;
      while (scramble_busy) @(posedge clk);
      if (job.settings) write_settings(job.content);
      for (int k = -job.stray; k < job.beats; k++) begin
        while (cycle < next_cycle || (k == -job.stray && cycle < job.present_at)) @(posedge clk);
        index = k < 0 ? ISP_BEATS + k : k;
        junk = random_word();
        isp_tdata <= isp_data[job.content * ISP_BEATS + index];
        if (k == 0) begin
          isp_tuser <= {case_edges(job.content), job.tag, 1'b1};
        end else begin
          isp_tuser <= input_junk ? {junk[11:0], 1'b0} : 13'd0;
        end
        isp_tlast <= input_junk ? junk[12] : (k == ISP_BEATS - 1);
        isp_tvalid <= 1'b1;
        if (k == -job.stray) isp_job_first = cycle;
        do @(posedge clk); while (isp_tready !== 1'b1);
        isp_tvalid <= 1'b0;
        last_progress = cycle;
        if (k == 0) begin
          isp_tiles_taken++;
          note($sformatf("ISP tile 0x%02h starts", job.tag));
          if (job.scramble) begin
            scramble_busy = 1'b1;
            fork
              scramble_settings();
            join_none
          end
        end
        if (k >= 0) isp_beats_taken = k + 1;
        timing_isp_beat(job.tag, k);
        next_cycle = cycle + isp_gap - 1;
      end
      isp_job_cycles.push_back(cycle - isp_job_first);
      isp_jobs_done++;
    end
  end

  // pixel sources, index 0 pass and 1 virt
  typedef struct packed {
    logic [7:0] tag;
    int beats;
    int stray;
    int present_at;
    int late;
  } pixel_job_t;

  pixel_job_t pass_queue [$];
  pixel_job_t virt_queue [$];
  pixel_job_t pixel_job [2];
  logic pixel_active [2] = '{1'b0, 1'b0};
  int pixel_index [2] = '{0, 0};
  int pixel_credit [2] = '{0, 0};
  int pixel_jobs_done [2] = '{0, 0};
  int pixel_release [2] = '{0, 0};
  int pixel_taken_at [2] = '{-1, -1};
  int pixel_ended_at [2] = '{-1, -1};
  logic [7:0] pixel_ended_tag [2] = '{8'h00, 8'h00};
  logic late_reported = 1'b0;
  int pixel_rate_add = 1;
  int pixel_rate_cost = 1;
  int pixel_stall_cycles = 0;
  logic measure_latency = 1'b0;
  int pair_cycles [$];

  function automatic pixel_job_t pixel_tile(input logic [7:0] tag);
    pixel_job_t job;
    job.tag = tag;
    job.beats = PIXEL_BEATS;
    job.stray = 0;
    job.present_at = 0;
    job.late = 0;
    return job;
  endfunction

  task automatic push_pixel_tile(input logic [7:0] tag);
    pass_queue.push_back(pixel_tile(tag));
    virt_queue.push_back(pixel_tile(tag));
  endtask

  function automatic logic pixel_queue_empty(input int s);
    return s == 0 ? pass_queue.size() == 0 : virt_queue.size() == 0;
  endfunction

  function automatic pixel_job_t pixel_queue_front(input int s);
    return s == 0 ? pass_queue[0] : virt_queue[0];
  endfunction

  function automatic void pixel_queue_pop(input int s);
    if (s == 0) void'(pass_queue.pop_front());
    else void'(virt_queue.pop_front());
  endfunction

  task automatic pixel_drive(input int s);
    int k;
    int index;
    logic [31:0] junk;
    logic [8:0] user;
    logic last;
    logic [63:0] data;
    k = pixel_index[s];
    index = k < 0 ? PIXEL_BEATS + k : k;
    junk = random_word();
    user = k == 0 ? {pixel_job[s].tag, 1'b1} : (input_junk ? {junk[7:0], 1'b0} : 9'd0);
    last = input_junk ? junk[8] : (k == PIXEL_BEATS - 1);
    if (k == 0) timing_pixel_start(s, pixel_job[s].tag);
    if (s == 0) begin
      data = pass_data[index];
      if (input_junk) begin
        data[31:30] = junk[10:9];
        data[63:62] = junk[12:11];
      end
      pass_tdata <= data;
      pass_tuser <= user;
      pass_tlast <= last;
      pass_tvalid <= 1'b1;
    end else begin
      virt_tdata <= virt_data[index];
      virt_tuser <= user;
      virt_tlast <= last;
      virt_tvalid <= 1'b1;
    end
  endtask

  task automatic pixel_step(input int s, output logic transferred);
    logic valid;
    logic ready;
    valid = s == 0 ? port_pass_tvalid : port_virt_tvalid;
    ready = (s == 0 ? pass_tready : virt_tready) === 1'b1;
    transferred = valid && ready && pixel_active[s];
    if (transferred) begin
      pixel_index[s]++;
      pixel_taken_at[s] = cycle;
      if (pixel_index[s] == pixel_job[s].beats - 1) pixel_release[s] = cycle + pixel_job[s].late;
      if (pixel_index[s] == pixel_job[s].beats) begin
        pixel_active[s] = 1'b0;
        pixel_jobs_done[s]++;
        pixel_ended_at[s] = cycle;
        pixel_ended_tag[s] = pixel_job[s].tag;
      end
      if (s == 0) pass_tvalid <= 1'b0;
      else virt_tvalid <= 1'b0;
      last_progress = cycle;
    end
    if (pixel_credit[s] < pixel_rate_cost) pixel_credit[s] += pixel_rate_add;
    if (!valid || transferred) begin
      if (!pixel_active[s] && !pixel_queue_empty(s) && cycle >= pixel_queue_front(s).present_at) begin
        pixel_job[s] = pixel_queue_front(s);
        pixel_queue_pop(s);
        pixel_active[s] = 1'b1;
        pixel_index[s] = -pixel_job[s].stray;
        pixel_release[s] = 0;
        if (pixel_job[s].present_at != 0) pixel_credit[s] = pixel_rate_cost;
        if (pixel_job[s].late != 0) late_reported = 1'b0;
      end
      // a held-back last beat breaks the display count of its tile
      if (pixel_active[s] && cycle < pixel_release[s]) pixel_slow_at = cycle;
      if (pixel_active[s] && pixel_credit[s] >= pixel_rate_cost && cycle >= pixel_release[s]) begin
        pixel_credit[s] -= pixel_rate_cost;
        pixel_drive(s);
      end
    end
  endtask

  initial begin : pixel_source
    logic pass_taken;
    logic virt_taken;
    logic same_beat;
    forever begin
      @(posedge clk);
      same_beat = port_pass_tvalid && port_virt_tvalid && pixel_active[0] && pixel_active[1] && pixel_job[0].tag == pixel_job[1].tag &&
                  pixel_index[0] == pixel_index[1] && pixel_index[0] >= 0;
      if (checks_on && same_beat && pass_tready !== virt_tready) begin
        fail($sformatf("pass_tready %b and virt_tready %b differ on beat %0d of pixel tile 0x%02h",
                       pass_tready, virt_tready, pixel_index[0], pixel_job[0].tag));
      end
      if (checks_on && port_pass_tvalid && pass_tready !== 1'b1) pixel_stall_cycles++;
      check_paired_ready();
      check_late_ready();
      pixel_step(0, pass_taken);
      pixel_step(1, virt_taken);
      if (measure_latency && same_beat && pass_taken && virt_taken) pair_cycles.push_back(cycle);
      if ((pass_taken && pixel_index[0] == 1) || (virt_taken && pixel_index[1] == 1)) mark_pixel_start();
    end
  end

  // comp checker
  typedef struct packed {
    logic [7:0] tag;
    int content;
  } comp_expect_t;

  comp_expect_t comp_queue [$];
  logic comp_loose = 1'b0;
  int comp_beat = 0;
  logic [7:0] comp_tag = '0;
  int comp_content = 0;
  int comp_candidate = 0;
  logic comp_paired_ok = 1'b0;
  logic comp_zero_ok = 1'b0;
  int comp_paired_bad = 0;
  int comp_zero_bad = 0;
  string comp_paired_first = "";
  string comp_zero_first = "";
  logic comp_stray_reported = 1'b0;
  int comp_tiles_done = 0;
  int comp_tiles_paired = 0;
  int comp_tiles_zero = 0;
  int comp_tiles_cut = 0;
  logic [7:0] comp_history_tag [$];
  int comp_history_kind [$];
  logic comp_new_beat = 1'b1;
  int latency_value = -1;
  int latency_beats = 0;
  int latency_max = 0;

  function automatic string pixel_place(input int beat);
    return $sformatf("beat %0d (x %0d, y %0d)", beat, 2 * (beat % 64), beat / 64);
  endfunction

  task automatic comp_start(input logic [7:0] tag);
    comp_expect_t expected;
    comp_tag = tag;
    comp_candidate = tag_content[tag];
    if (comp_loose) begin
      comp_content = PAIRED_OR_ZERO;
    end else if (comp_queue.size() == 0) begin
      fail($sformatf("comp tile 0x%02h arrived when no tile was expected", tag));
      comp_content = PAIRED_OR_ZERO;
    end else begin
      expected = comp_queue.pop_front();
      if (expected.tag !== tag) fail($sformatf("comp tile carries tag 0x%02h, expected 0x%02h", tag, expected.tag));
      comp_content = expected.content;
      if (comp_content >= 0) comp_candidate = comp_content;
    end
    comp_paired_ok = comp_candidate >= 0;
    comp_zero_ok = 1'b1;
    comp_paired_bad = 0;
    comp_zero_bad = 0;
    comp_paired_first = "";
    comp_zero_first = "";
  endtask

  task automatic comp_end();
    int kind;
    string outcome;
    kind = 2;
    if (comp_content >= 0) begin
      if (comp_paired_bad == 0) kind = 0;
      else fail($sformatf("comp tile 0x%02h paired with mask tile %0d: %0d beats differ, first %s",
                          comp_tag, comp_content, comp_paired_bad, comp_paired_first));
    end else if (comp_content == ZERO_MASK) begin
      if (comp_zero_bad == 0) kind = 1;
      else fail($sformatf("comp tile 0x%02h with a zero mask: %0d beats differ, first %s",
                          comp_tag, comp_zero_bad, comp_zero_first));
    end else begin
      if (comp_paired_ok) kind = 0;
      else if (comp_zero_ok) kind = 1;
      else fail($sformatf("comp tile 0x%02h matches neither its paired tile (%0d beats differ, first %s) nor a zero mask (%0d beats differ, first %s)",
                          comp_tag, comp_paired_bad, comp_paired_first, comp_zero_bad, comp_zero_first));
    end
    if (kind == 0) comp_tiles_paired++;
    if (kind == 1) comp_tiles_zero++;
    timing_comp_end(comp_tag, kind == 0);
    comp_tiles_done++;
    comp_history_tag.push_back(comp_tag);
    comp_history_kind.push_back(kind);
    outcome = kind == 0 ? "paired" : (kind == 1 ? "zero mask" : "wrong");
    note($sformatf("comp tile 0x%02h done, %s", comp_tag, outcome));
  endtask

  task automatic comp_check_beat();
    logic [63:0] got;
    logic [63:0] paired;
    got = comp_tdata;
    if (comp_beat == 0) begin
      if (comp_tuser[0] !== 1'b1) begin
        if (!comp_stray_reported) fail($sformatf("comp beat 0x%016h without a start where a tile should begin", got));
        comp_stray_reported = 1'b1;
        return;
      end
      comp_start(comp_tuser[8:1]);
      timing_comp_start();
    end else if (comp_tuser !== 9'd0) begin
      fail($sformatf("comp_tuser 0x%03h on beat %0d of tile 0x%02h", comp_tuser, comp_beat, comp_tag));
    end
    if (comp_tlast !== (comp_beat == PIXEL_BEATS - 1)) begin
      fail($sformatf("comp_tlast %b on beat %0d of tile 0x%02h", comp_tlast, comp_beat, comp_tag));
    end
    if (comp_candidate >= 0) begin
      paired = comp_data[comp_candidate * PIXEL_BEATS + comp_beat];
      if (got !== paired) begin
        if (comp_paired_bad == 0) comp_paired_first = $sformatf("%s at cycle %0d: expected 0x%016h, got 0x%016h",
                                                                pixel_place(comp_beat), cycle, paired, got);
        comp_paired_bad++;
        comp_paired_ok = 1'b0;
      end
    end
    if (got !== zero_data[comp_beat]) begin
      if (comp_zero_bad == 0) comp_zero_first = $sformatf("%s at cycle %0d: expected 0x%016h, got 0x%016h",
                                                          pixel_place(comp_beat), cycle, zero_data[comp_beat], got);
      comp_zero_bad++;
      comp_zero_ok = 1'b0;
    end
    comp_beat++;
    if (comp_beat == PIXEL_BEATS) begin
      comp_end();
      comp_beat = 0;
    end
  endtask

  always @(posedge clk) begin
    if (port_rst_n && !rst_n_seen && comp_beat != 0) begin
      note($sformatf("comp tile 0x%02h cut by the core reset after %0d beats", comp_tag, comp_beat));
      comp_tiles_cut++;
      comp_beat = 0;
    end
    if (checks_on) begin
      if (measure_latency && comp_tvalid === 1'b1 && comp_new_beat) begin
        if (pair_cycles.size() == 0) begin
          fail("comp beat valid before its pixel beats were taken");
        end else begin
          int latency;
          latency = cycle - pair_cycles.pop_front();
          if (latency_value < 0) latency_value = latency;
          if (latency != latency_value) begin
            fail($sformatf("latency %0d cycles on comp beat %0d of tile 0x%02h, earlier beats took %0d",
                           latency, comp_beat, comp_tuser[0] ? comp_tuser[8:1] : comp_tag, latency_value));
            latency_value = latency;
          end
          if (latency > latency_max) latency_max = latency;
          latency_beats++;
        end
        comp_new_beat = 1'b0;
      end
      if (comp_tvalid === 1'b1 && port_comp_tready) begin
        comp_new_beat = 1'b1;
        last_progress = cycle;
        comp_check_beat();
      end
    end
  end

  // paired tiles keep both readies high while comp_tready is high
  // A margin of 16 cycles after comp_tready rises lets the held beats drain. +skip_last_beat leaves the
  // last beat of a tile out. A stream that skips beats without a start takes the start beat and the one after
  // it before the mask is prepared, so the check starts when both readies are high in step at beat 2 or later.
  int comp_ready_cycles = 0;
  logic pixel_paired = 1'b0;
  logic pixel_open = 1'b0;
  logic ready_drop_reported = 1'b0;
  logic check_last_beat = 1'b1;

  initial check_last_beat = !$test$plusargs("skip_last_beat");

  function automatic logic expect_paired(input logic [7:0] tag);
    foreach (comp_queue[i]) if (comp_queue[i].tag == tag) return comp_queue[i].content >= 0;
    return 1'b0;
  endfunction

  task automatic mark_pixel_start();
    pixel_paired = pixel_active[0] && pixel_active[1] && pixel_index[0] >= 1 && pixel_index[1] >= 1 &&
                   pixel_job[0].tag == pixel_job[1].tag && expect_paired(pixel_job[0].tag);
    pixel_open = 1'b0;
    ready_drop_reported = 1'b0;
  endtask

  task automatic check_paired_ready();
    logic in_step;
    in_step = pixel_active[0] && pixel_active[1] && pixel_job[0].tag == pixel_job[1].tag &&
              pixel_index[0] == pixel_index[1] && pixel_index[0] >= 1;
    if (in_step && pixel_index[0] >= 2 && pass_tready === 1'b1 && virt_tready === 1'b1) pixel_open = 1'b1;
    if (checks_on && in_step && pixel_paired && pixel_open && comp_ready_cycles >= 16 && !core_exempt && !ready_drop_reported &&
        (pixel_index[0] < PIXEL_BEATS - 1 || check_last_beat) && (pass_tready !== 1'b1 || virt_tready !== 1'b1)) begin
      fail($sformatf("pass_tready %b virt_tready %b (tvalid %b %b) before beat %0d of paired tile 0x%02h with comp_tready high",
                     pass_tready, virt_tready, port_pass_tvalid, port_virt_tvalid, pixel_index[0], pixel_job[0].tag));
      ready_drop_reported = 1'b1;
    end
    comp_ready_cycles = port_comp_tready ? comp_ready_cycles + 1 : 0;
  endtask

  // a stream that holds back the last beat of a tile after its partner has sent the whole tile must be the
  // only one with tready high until that beat is taken
  task automatic check_late_ready();
    logic ready [2];
    int other;
    ready[0] = pass_tready === 1'b1;
    ready[1] = virt_tready === 1'b1;
    for (int s = 0; s < 2; s++) begin
      other = 1 - s;
      if (checks_on && !core_exempt && !late_reported && comp_ready_cycles >= 16 && pixel_active[s] &&
          pixel_job[s].late != 0 && pixel_index[s] == pixel_job[s].beats - 1 &&
          pixel_ended_tag[other] == pixel_job[s].tag && pixel_ended_at[other] >= pixel_taken_at[s] &&
          pixel_ended_at[other] == pixel_taken_at[other] && (!ready[s] || ready[other])) begin
        fail($sformatf("pass_tready %b virt_tready %b while %s holds back the last beat of tile 0x%02h and %s has sent it",
                       pass_tready, virt_tready, s == 0 ? "pass" : "virt", pixel_job[s].tag, s == 0 ? "virt" : "pass"));
        late_reported = 1'b1;
      end
    end
  endtask

  // mask checker
  logic [7:0] mask_order [$];
  logic mask_loose = 1'b0;
  int mask_beat = 0;
  logic [7:0] mask_tag = '0;
  int mask_content = 0;
  int mask_bad = 0;
  string mask_first = "";
  logic mask_stray_reported = 1'b0;
  int mask_tiles_done = 0;
  int mask_tiles_cut = 0;
  int mask_start_cycles [$];
  logic [7:0] mask_history_tag [$];

  task automatic mask_check_beat();
    logic [31:0] expected;
    if (mask_beat == 0) begin
      if (mask_tuser[0] !== 1'b1) begin
        if (!mask_stray_reported) fail($sformatf("mask beat 0x%08h without a start where a tile should begin", mask_tdata));
        mask_stray_reported = 1'b1;
        return;
      end
      mask_tag = mask_tuser[8:1];
      mask_start_cycles.push_back(cycle);
      timing_mask_start(mask_tag);
      if (!mask_loose) begin
        if (mask_order.size() == 0) fail($sformatf("mask tile 0x%02h arrived when no tile was expected", mask_tag));
        else if (mask_order[0] !== mask_tag) fail($sformatf("mask tile carries tag 0x%02h, expected 0x%02h", mask_tag, mask_order[0]));
        if (mask_order.size() != 0) void'(mask_order.pop_front());
      end
      mask_content = tag_content[mask_tag];
      if (mask_content < 0) fail($sformatf("mask tile 0x%02h has a tag that no ISP tile carried", mask_tag));
      mask_bad = 0;
      mask_first = "";
    end else if (mask_tuser !== 9'd0) begin
      fail($sformatf("mask_tuser 0x%03h on beat %0d of tile 0x%02h", mask_tuser, mask_beat, mask_tag));
    end
    if (mask_tlast !== (mask_beat == MASK_BEATS - 1)) begin
      fail($sformatf("mask_tlast %b on beat %0d of tile 0x%02h", mask_tlast, mask_beat, mask_tag));
    end
    if (mask_content >= 0) begin
      expected = mask_data[mask_content * MASK_BEATS + mask_beat];
      if (mask_tdata !== expected) begin
        if (mask_bad == 0) mask_first = $sformatf("beat %0d (x %0d, y %0d) at cycle %0d: expected 0x%08h, got 0x%08h",
                                                  mask_beat, 4 * (mask_beat % 4), mask_beat / 4, cycle, expected, mask_tdata);
        mask_bad++;
      end
    end
    mask_beat++;
    if (mask_beat == MASK_BEATS) begin
      if (mask_bad != 0) fail($sformatf("mask tile 0x%02h (tile %0d of the case): %0d beats differ, first %s",
                                        mask_tag, mask_content, mask_bad, mask_first));
      else note($sformatf("mask tile 0x%02h done", mask_tag));
      mask_tiles_done++;
      mask_history_tag.push_back(mask_tag);
      mask_beat = 0;
    end
  endtask

  always @(posedge clk) begin
    if (port_rst_n && !rst_n_seen && mask_beat != 0) begin
      note($sformatf("mask tile 0x%02h cut by the core reset after %0d beats", mask_tag, mask_beat));
      mask_tiles_cut++;
      mask_beat = 0;
    end
    if (checks_on && mask_tvalid === 1'b1 && port_mask_tready) begin
      last_progress = cycle;
      mask_check_beat();
    end
  end

  // watchdog
  task automatic dump_state();
    $display("state: isp queue %0d, jobs done %0d, tiles taken %0d, beats of the last %0d, isp_tvalid %b isp_tready %b",
             isp_queue.size(), isp_jobs_done, isp_tiles_taken, isp_beats_taken, isp_tvalid, isp_tready);
    $display("state: pass queue %0d done %0d beat %0d, virt queue %0d done %0d beat %0d, pass_tready %b virt_tready %b",
             pass_queue.size(), pixel_jobs_done[0], pixel_index[0], virt_queue.size(), pixel_jobs_done[1],
             pixel_index[1], pass_tready, virt_tready);
    $display("state: comp tiles %0d (beat %0d), mask tiles %0d (beat %0d), comp expected %0d, mask expected %0d",
             comp_tiles_done, comp_beat, mask_tiles_done, mask_beat, comp_queue.size(), mask_order.size());
  endtask

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s not finished after %0d cycles", test_name, cycle));
      dump_state();
      finish_run();
    end
    if (checks_on && cycle - last_progress > 120000) begin
      fail("watchdog: no transfer on any port for 120000 cycles");
      dump_state();
      finish_run();
    end
  end

  // ready patterns
  int comp_ready_mode = 0;
  int mask_ready_mode = 0;
  int response_ready_mode = 0;
  logic hold_ready_low = 1'b0;

  task automatic ready_pattern(input int which);
    int length;
    int kind;
    logic level;
    logic [31:0] word;
    forever begin
      kind = random_range(0, 2);
      length = kind == 0 ? random_range(1000, 4000) : random_range(300, 2500);
      for (int i = 0; i < length; i++) begin
        @(posedge clk);
        if (which == 2 && !cfg_clk) continue;
        word = random_word();
        level = kind == 2 || (kind == 1 && word[0]);
        case (which)
          0: if (comp_ready_mode != 0) comp_tready <= level && !hold_ready_low;
          // every mask beat waits a cycle, so that each tile has beats held with tready low
          1: if (mask_ready_mode != 0) mask_tready <= level && !hold_ready_low && mask_tvalid === 1'b1 && !port_mask_tready;
          default: if (response_ready_mode != 0) begin
            axil_bready <= level;
            axil_rready <= kind == 2 || (kind == 1 && word[1]);
          end
        endcase
      end
    end
  endtask

  // input randomisation around resets
  task automatic random_stream_inputs(input logic with_valid);
    logic [31:0] word;
    word = random_word();
    isp_tdata <= random_word();
    isp_tuser <= word[12:0];
    isp_tlast <= word[13];
    isp_tvalid <= with_valid ? word[14] : 1'b0;
    pass_tdata <= random_long();
    pass_tuser <= word[23:15];
    pass_tlast <= word[24];
    pass_tvalid <= with_valid ? word[25] : 1'b0;
    virt_tdata <= {word[15:0], random_long()};
    virt_tuser <= word[8:0];
    virt_tlast <= word[26];
    virt_tvalid <= with_valid ? word[27] : 1'b0;
    comp_tready <= word[28];
    mask_tready <= word[29];
  endtask

  task automatic random_axil_inputs(input logic with_valid);
    logic [31:0] word;
    word = random_word();
    axil_awaddr <= word[15:0];
    axil_araddr <= word[31:16];
    axil_wdata <= random_word();
    word = random_word();
    axil_wstrb <= word[3:0];
    axil_awvalid <= with_valid ? word[4] : 1'b0;
    axil_wvalid <= with_valid ? word[5] : 1'b0;
    axil_arvalid <= with_valid ? word[6] : 1'b0;
    axil_bready <= word[7];
    axil_rready <= word[8];
  endtask

  task automatic idle_stream_inputs();
    isp_tvalid <= 1'b0;
    isp_tuser <= '0;
    pass_tvalid <= 1'b0;
    pass_tuser <= '0;
    virt_tvalid <= 1'b0;
    virt_tuser <= '0;
    comp_tready <= 1'b1;
    mask_tready <= 1'b1;
  endtask

  task automatic idle_axil_inputs();
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_arvalid <= 1'b0;
    axil_bready <= 1'b1;
    axil_rready <= 1'b1;
  endtask

  // resets
  task automatic power_up();
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    repeat (24) @(posedge clk);
    @(posedge cfg_clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    checks_on <= 1'b1;
    @(posedge cfg_clk);
  endtask

  task automatic core_reset(input int length = 8);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic cfg_reset(input int length = 8);
    staging_model = '0;
    cfg_rst_n <= 1'b0;
    repeat (length) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  // both resets fall on a core edge where cfg_clk rises (phase 0) or falls (phase 1); inputs are random while
  // each port's logic is surely in reset and idle when it leaves
  task automatic both_resets(input int phase);
    int core_edges;
    int cfg_edges;
    do @(posedge clk); while (cfg_clk !== (phase == 0));
    staging_model = '0;
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    core_edges = 0;
    cfg_edges = 0;
    while (core_edges < 8 || cfg_edges < 8) begin
      @(posedge clk);
      if (core_edges < 8) begin
        core_edges++;
        if (core_edges == 8) begin
          rst_n <= 1'b1;
          idle_stream_inputs();
        end else begin
          random_stream_inputs(core_edges >= 5);
        end
      end
      if (cfg_clk && cfg_edges < 8) begin
        cfg_edges++;
        if (cfg_edges == 8) begin
          cfg_rst_n <= 1'b1;
          idle_axil_inputs();
        end else begin
          random_axil_inputs(cfg_edges >= 5);
        end
      end
    end
  endtask

  // tile bookkeeping
  task automatic expect_tile(input logic [7:0] tag, input int content);
    comp_expect_t expected;
    expected.tag = tag;
    expected.content = content;
    comp_queue.push_back(expected);
  endtask

  task automatic queue_case_tiles(input logic scramble, input int stray = 0);
    isp_job_t job;
    pixel_job_t pixel;
    for (int c = 0; c < case_tiles; c++) begin
      job = isp_job(c, case_tag(c));
      job.scramble = scramble;
      tag_content[case_tag(c)] = c;
      isp_queue.push_back(job);
      pixel = pixel_tile(case_tag(c));
      pixel.stray = stray;
      pass_queue.push_back(pixel);
      virt_queue.push_back(pixel);
      expect_tile(case_tag(c), c);
      mask_order.push_back(case_tag(c));
    end
  endtask

  task automatic queue_tile(input int content, input logic settings = 1'b1);
    isp_job_t job;
    job = isp_job(content, case_tag(content));
    job.settings = settings;
    tag_content[case_tag(content)] = content;
    isp_queue.push_back(job);
    push_pixel_tile(case_tag(content));
    expect_tile(case_tag(content), content);
    mask_order.push_back(case_tag(content));
  endtask

  task automatic wait_outputs(input int comp_tiles, input int mask_tiles);
    while (comp_tiles_done < comp_tiles || mask_tiles_done < mask_tiles) @(posedge clk);
  endtask

  task automatic wait_isp_beats(input int tiles, input int beats);
    while (isp_tiles_taken < tiles || (isp_tiles_taken == tiles && isp_beats_taken < beats)) @(posedge clk);
  endtask

  task automatic set_pixel_rate(input int add, input int cost);
    pixel_rate_add = add;
    pixel_rate_cost = cost;
    pixel_full_rate = add >= cost;
    pixel_credit[0] = cost;
    pixel_credit[1] = cost;
  endtask

  task automatic check_pixel_sources_done(input int tiles);
    if (pixel_jobs_done[0] != tiles || pixel_jobs_done[1] != tiles) begin
      fail($sformatf("pixel sources sent %0d pass and %0d virt tiles, expected %0d",
                     pixel_jobs_done[0], pixel_jobs_done[1], tiles));
    end
  endtask

  // runs
  task automatic run_case(input string name, input logic scramble, input logic junk, input int stray = 0);
    load_case(name);
    power_up();
    check_register_defaults();
    load_weights();
    isp_gap = scramble ? 2 : 1;
    input_junk = junk;
    set_pixel_rate(1, 1);
    reg_write(ADDR_CTRL, 32'd1);
    queue_case_tiles(scramble, stray);
    wait_outputs(case_tiles, case_tiles);
    repeat (50) @(posedge clk);
    check_pixel_sources_done(case_tiles);
    reg_check(ADDR_TILES, case_tiles);
    reg_check(ADDR_MISMATCH, 32'd0);
    reg_check(ADDR_STATUS, 32'd0);
    check_counts_done(case_tiles, case_tiles);
  endtask

  task automatic run_workload();
    int interval;
    int steady;
    watchdog_cycles = 600000;
    load_case("full16");
    power_up();
    check_register_defaults();
    load_weights();
    isp_gap = 8;
    set_pixel_rate(10, 51);
    measure_latency = 1'b1;
    reg_write(ADDR_CTRL, 32'd1);
    queue_case_tiles(1'b0);
    wait_outputs(case_tiles, case_tiles);
    repeat (50) @(posedge clk);
    check_pixel_sources_done(case_tiles);
    reg_check(ADDR_TILES, case_tiles);
    reg_check(ADDR_MISMATCH, 32'd0);

    // steady state leaves out the first tile, whose ISP load is not hidden
    steady = 0;
    for (int i = 1; i < mask_start_cycles.size(); i++) begin
      interval = mask_start_cycles[i] - mask_start_cycles[i - 1];
      note($sformatf("mask tiles %0d to %0d: %0d cycles", i - 1, i, interval));
      if (i >= 2 && interval > steady) steady = interval;
    end
    if (steady == 0 && mask_start_cycles.size() >= 2) steady = mask_start_cycles[1] - mask_start_cycles[0];
    if (latency_beats != case_tiles * PIXEL_BEATS) begin
      fail($sformatf("latency measured on %0d beats, expected %0d", latency_beats, case_tiles * PIXEL_BEATS));
    end
    if (latency_max > 10) fail($sformatf("latency %0d cycles exceeds 10", latency_max));
    check_counts_done(case_tiles, 0);
    $display("FIGURE tile_cycles %0d", steady);
    $display("FIGURE latency_cycles %0d", latency_value);
  endtask

  task automatic run_edges();
    watchdog_cycles = 800000;
    run_case("edges8", 1'b1, 1'b1);
  endtask

  task automatic run_seam();
    watchdog_cycles = 500000;
    // beats without a start before every pixel tile, so that its start beat is taken before the mask is ready
    run_case("seam", 1'b0, 1'b1, 3);
  endtask

  task automatic run_mixed();
    watchdog_cycles = 400000;
    run_case("mixed", 1'b1, 1'b1);
  endtask

  task automatic run_core_reset();
    isp_job_t job;
    pixel_job_t pixel;
    pixel_job_t late_tile;
    logic [63:0] value;
    int release_cycle;
    logic [7:0] base;
    watchdog_cycles = 600000;
    load_case("seam");
    power_up();
    load_weights();
    isp_gap = 1;
    set_pixel_rate(1, 1);
    reg_write(ADDR_BAND, 32'h1234_0042);

    // a long core reset: status and window while the core is in reset
    @(posedge cfg_clk);
    rst_n <= 1'b0;
    repeat (10) @(posedge cfg_clk);
    reg_check(ADDR_STATUS, STATUS_CORE_RESET);
    window_half_write(730, 1'b0, random_word(), 4'hf, SLVERR);
    window_half_write(730, 1'b1, random_word(), 4'hf, SLVERR);
    window_read(730, value, SLVERR);
    rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);
    reg_check(ADDR_BAND, 32'h1234_0042);
    window_check(730);

    // a write answered OKAY survives a core reset that follows at once
    for (int phase = 0; phase < 2; phase++) begin
      window_write(731 + phase, random_long());
      if (phase == 1) @(posedge clk);
      core_reset(8);
      repeat (12) @(posedge clk);
      window_check(731 + phase);
    end

    // window writes meeting a core reset at each offset
    for (int offset = 0; offset < 12; offset++) begin
      fork
        window_write(740 + offset, random_long(), EITHER);
        begin
          repeat (offset) @(posedge clk);
          core_reset(8);
        end
      join
      repeat (12) @(posedge clk);
      window_check(740 + offset);
      window_check(0);
    end

    // traffic with a core reset in each phase of a tile, with tags that wrap past 0xff
    comp_loose = 1'b1;
    mask_loose = 1'b1;
    base = 8'hfe;
    reg_write(ADDR_CTRL, 32'd1);
    for (int n = 0; n < 6; n++) tag_content[base + 8'(n)] = n % case_tiles;
    for (int n = 0; n < 3; n++) push_pixel_tile(base + 8'(n));
    isp_queue.push_back(isp_job(0, base));

    // during loading: the rest of that ISP tile is offered across the reset
    wait_isp_beats(1, 200);
    note("core reset while tile 0 loads");
    core_reset(8);
    fork
      window_half_write(0, 1'b1, ~weights[0][63:32], 4'hf, SLVERR);
    join_none
    isp_queue.push_back(isp_job(1 % case_tiles, base + 8'd1));
    repeat (20) @(posedge clk);
    reg_check(ADDR_MISMATCH, 32'd0);
    reg_check(ADDR_TILES, 32'd0);
    reg_check(ADDR_CTRL, 32'd1);

    // during compute, with a start beat offered in the first cycle after the reset
    while (isp_jobs_done < 2) @(posedge clk);
    write_settings(2 % case_tiles);
    repeat (2000) @(posedge clk);
    note("core reset while tile 1 computes");
    job = isp_job(2 % case_tiles, base + 8'd2);
    job.settings = 1'b0;
    job.present_at = cycle + 8;
    isp_queue.push_back(job);
    core_reset(8);
    release_cycle = cycle;
    repeat (4) @(posedge clk);
    if (isp_job_first != release_cycle) fail($sformatf("ISP beat offered at cycle %0d, not %0d", isp_job_first, release_cycle));
    isp_queue.push_back(isp_job(3 % case_tiles, base + 8'd3));
    isp_queue.push_back(isp_job(4 % case_tiles, base + 8'd4));

    // masks 0x01 and 0x02 queue behind 0x00 while comp_tready holds its display
    while (!(comp_beat >= 6000 && comp_tag == base + 8'd2)) @(posedge clk);
    comp_tready <= 1'b0;
    while (mask_history_tag[mask_history_tag.size() - 1] != base + 8'd4) @(posedge clk);
    comp_tready <= 1'b1;

    // Pixel tile 0x02 is offered 42 cycles after the last comp beat of 0x00, so that mask 0x01 is discarded in the
    // cycle in which its display could start. The display must then start 0x02 on rows of its own mask.
    while (comp_history_tag[comp_history_tag.size() - 1] != base + 8'd2) @(posedge clk);
    late_tile = pixel_tile(base + 8'd4);
    late_tile.present_at = comp_close_at + 42;
    pass_queue.push_back(late_tile);
    virt_queue.push_back(late_tile);

    // during display
    while (!(comp_beat >= 3000 && comp_tag == base + 8'd4)) @(posedge clk);
    if (!comp_paired_ok) fail($sformatf("comp tile 0x%02h differs from its paired tile before the reset: %s", comp_tag, comp_paired_first));
    note($sformatf("core reset while comp tile 0x%02h is displayed", comp_tag));
    core_reset(8);
    isp_queue.push_back(isp_job(5 % case_tiles, base + 8'd5));
    // virt holds back the last beat of the last tile for 24 cycles, so pass sends its own first
    pixel = pixel_tile(base + 8'd5);
    pass_queue.push_back(pixel);
    pixel.late = 24;
    virt_queue.push_back(pixel);

    while (pixel_jobs_done[0] < 5 || pixel_jobs_done[1] < 5 || mask_history_tag.size() == 0 ||
           mask_history_tag[mask_history_tag.size() - 1] != base + 8'd5 || comp_beat != 0) @(posedge clk);
    repeat (50) @(posedge clk);

    note($sformatf("comp tiles: %0d paired, %0d with a zero mask, %0d cut; mask tiles: %0d, %0d cut",
                   comp_tiles_paired, comp_tiles_zero, comp_tiles_cut, mask_tiles_done, mask_tiles_cut));
    if (comp_history_tag.size() < 2 ||
        comp_history_tag[comp_history_tag.size() - 1] != base + 8'd5 || comp_history_kind[comp_history_kind.size() - 1] != 0) begin
      fail($sformatf("the last comp tile is not 0x%02h paired with its mask", base + 8'd5));
    end
    if (mask_tiles_done < 2) fail($sformatf("only %0d mask tiles came out", mask_tiles_done));
    reg_check(ADDR_TILES, 32'd1);

    reg_write(ADDR_CTRL, 32'd0);
    wait_window_open(2000);
    window_check(0);
  endtask

  task automatic run_cfg_reset();
    int response;
    logic [31:0] data;
    logic [63:0] previous;
    logic [63:0] readback;
    logic [63:0] written;
    watchdog_cycles = 400000;
    load_case("seam");
    power_up();
    load_weights();

    // idle configuration resets after odd and even numbers of window transfers
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j <= i; j++) window_write(725 + i, random_long());
      if (i % 2 == 1) @(posedge clk);
      cfg_reset(8);
      repeat (6) @(posedge cfg_clk);
      check_register_defaults();
      window_check(0);
      window_check(725 + i);
      window_half_write(729, 1'b1, random_word(), 4'hf, OKAY);
      window_check(729);
    end

    // a window write in flight at each offset
    for (int offset = 0; offset < 10; offset++) begin
      previous = memory_model[750 + offset];
      written = {random_word(), staging_model[31:0]};
      fork
        axil_write(window_address(750 + offset, 1'b1), written[63:32], 4'hf, 0, response);
        begin
          repeat (offset) @(posedge clk);
          cfg_reset(8);
        end
      join
      repeat (6) @(posedge cfg_clk);
      window_read(750 + offset, readback);
      if (readback !== previous && readback !== written) begin
        fail($sformatf("weight word %0d reads 0x%016h after a configuration reset, expected 0x%016h or 0x%016h",
                       750 + offset, readback, previous, written));
      end
      if (response == OKAY && readback !== written) fail($sformatf("weight word %0d lost a write answered OKAY", 750 + offset));
      memory_model[750 + offset] = readback;
      window_check(0);
    end
    check_register_defaults();

    // mid-traffic: the tile in flight keeps its settings, a later ISP tile is dropped
    write_settings(0);
    reg_write(ADDR_CTRL, 32'd1);
    tag_content[case_tag(0)] = 0;
    tag_content[case_tag(1)] = 1;
    push_pixel_tile(case_tag(0));
    isp_queue.push_back(isp_job(0, case_tag(0)));
    expect_tile(case_tag(0), 0);
    mask_order.push_back(case_tag(0));
    isp_gap = 1;
    set_pixel_rate(1, 1);
    while (isp_jobs_done < 1) @(posedge clk);
    repeat (6000) @(posedge clk);

    // a write response held back by bready and a status read in flight
    axil_bready <= 1'b0;
    fork
      begin
        int lost;
        axil_write(ADDR_ID, 32'h0bad_0bad, 4'hf, 0, lost);
        if (lost != LOST) fail("write response held by bready arrived across the configuration reset");
      end
      begin
        logic [31:0] status;
        int lost;
        repeat (2) @(posedge cfg_clk);
        axil_read(ADDR_STATUS, status, lost);
      end
    join_none
    while (axil_bvalid !== 1'b1) @(posedge cfg_clk);
    @(posedge cfg_clk);
    note("configuration reset during a tile");
    cfg_reset(8);
    axil_read(ADDR_CTRL, data, response);
    if (response != OKAY || data !== 32'd0) fail($sformatf("CTRL read after the reset: 0x%08h, response %0d", data, response));
    repeat (4) @(posedge cfg_clk);
    axil_bready <= 1'b1;
    check_register_defaults();
    reg_check(ADDR_STATUS, STATUS_BUSY);
    isp_queue.push_back(isp_job(1, case_tag(1)));

    wait_outputs(1, 1);
    while (isp_jobs_done < 2) @(posedge clk);
    repeat (50) @(posedge clk);
    check_pixel_sources_done(1);
    reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);
    reg_check(ADDR_TILES, 32'd1);
    reg_check(ADDR_MISMATCH, 32'd0);
  endtask

  task automatic run_both_resets();
    logic [63:0] previous;
    logic [63:0] readback;
    logic [63:0] written;
    int response;
    int word;
    watchdog_cycles = 300000;
    load_case("seam");

    // random start
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (30) begin
      @(posedge clk);
      random_stream_inputs(1'b1);
      random_axil_inputs(1'b1);
    end
    idle_axil_inputs();
    note("both resets from a random start, core cycle 0");
    both_resets(0);
    repeat (12) @(posedge clk);
    checks_on <= 1'b1;
    @(posedge cfg_clk);
    check_register_defaults();
    reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);
    load_weights();

    // a window write in flight at each offset and in each core cycle of a configuration cycle
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = 0; offset < 6; offset++) begin
        word = phase == 0 ? offset : 360 + offset;
        previous = memory_model[word];
        written = {random_word(), staging_model[31:0]};
        fork
          axil_write(window_address(word, 1'b1), written[63:32], 4'hf, 0, response);
          begin
            repeat (offset) @(posedge clk);
            both_resets(phase);
          end
        join
        repeat (12) @(posedge clk);
        window_read(word, readback);
        if (readback !== previous && readback !== written) begin
          fail($sformatf("weight word %0d reads 0x%016h after both resets, expected 0x%016h or 0x%016h",
                         word, readback, previous, written));
        end
        if (response == OKAY && readback !== written) fail($sformatf("weight word %0d lost a write answered OKAY", word));
        memory_model[word] = readback;
        if (word != 0) window_check(0);
        window_half_write(word, 1'b1, weights[word][63:32], 4'hf, OKAY);
        if (memory_model[word] !== {weights[word][63:32], 32'd0}) fail("staging word not cleared by the configuration reset");
        window_check(word);
        window_write(word, weights[word]);
      end
    end

    check_register_defaults();
    for (int w = 0; w < 16; w++) window_check(w);
    for (int w = 352; w < 368; w++) window_check(w);
    for (int i = 0; i < 32; i++) window_check(random_range(16, WEIGHT_WORDS - 1));
    isp_gap = 1;
    set_pixel_rate(1, 1);
    reg_write(ADDR_CTRL, 32'd1);
    tag_content[case_tag(0)] = 0;
    isp_queue.push_back(isp_job(0, case_tag(0)));
    push_pixel_tile(case_tag(0));
    expect_tile(case_tag(0), 0);
    mask_order.push_back(case_tag(0));
    wait_outputs(1, 1);
    reg_check(ADDR_TILES, 32'd1);
  endtask

  task automatic run_backpressure();
    logic [7:0] base;
    int tiles;
    watchdog_cycles = 900000;
    load_case("seam");
    power_up();
    load_weights();
    isp_gap = 1;
    set_pixel_rate(1, 1);
    comp_ready_mode = 1;
    mask_ready_mode = 1;
    response_ready_mode = 1;
    fork
      ready_pattern(0);
      ready_pattern(1);
      ready_pattern(2);
    join_none

    // register traffic through the held responses
    fork
      forever begin
        logic [31:0] data;
        repeat (random_range(20, 400)) @(posedge cfg_clk);
        reg_read(ADDR_ID, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
        reg_write(ADDR_ID, random_word());
        reg_write(16'h0100, random_word());
      end
    join_none

    comp_loose = 1'b1;
    mask_loose = 1'b1;
    base = case_tag(0);
    tiles = 4;
    reg_write(ADDR_CTRL, 32'd1);
    for (int n = 0; n < tiles; n++) begin
      tag_content[base + 8'(n)] = n % case_tiles;
      isp_queue.push_back(isp_job(n % case_tiles, base + 8'(n)));
    end
    push_pixel_tile(base);

    // core reset with the ready signals held low and a comp_ beat waiting
    while (!(comp_beat > 1000 && comp_tvalid === 1'b1)) @(posedge clk);
    hold_ready_low = 1'b1;
    repeat (3) @(posedge clk);
    while (comp_tvalid !== 1'b1) @(posedge clk);
    note($sformatf("core reset with comp_tready low, comp tile 0x%02h at beat %0d", comp_tag, comp_beat));
    core_reset(8);
    repeat (600) @(posedge clk);
    hold_ready_low = 1'b0;

    // the display lost the tiles between, so the older masks are discarded
    push_pixel_tile(base + 8'(tiles - 1));

    while (pixel_jobs_done[0] < 2 || pixel_jobs_done[1] < 2 || comp_beat != 0 ||
           mask_history_tag.size() == 0 || mask_history_tag[mask_history_tag.size() - 1] != base + 8'(tiles - 1)) @(posedge clk);
    repeat (50) @(posedge clk);
    note($sformatf("comp tiles: %0d paired, %0d with a zero mask, %0d cut; mask tiles: %0d, %0d cut",
                   comp_tiles_paired, comp_tiles_zero, comp_tiles_cut, mask_tiles_done, mask_tiles_cut));
    if (comp_history_kind.size() != 1 || comp_history_kind[0] != 0 || comp_history_tag[0] != base + 8'(tiles - 1)) begin
      fail($sformatf("comp tile 0x%02h is not the only whole tile, paired with its mask", base + 8'(tiles - 1)));
    end
    if (comp_tiles_cut != 1) fail($sformatf("%0d comp tiles cut, expected the one on display", comp_tiles_cut));
  endtask

  task automatic run_window();
    logic [31:0] data;
    logic [63:0] value;
    logic [63:0] saved;
    int response;
    logic [15:0] unmapped [7];
    int touched [$];
    watchdog_cycles = 400000;
    load_case("seam");
    power_up();
    check_register_defaults();
    reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);

    // read-only, unmapped and field widths
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_write(ADDR_MISMATCH, 32'hffff_ffff);
    reg_write(ADDR_TILES, 32'hffff_ffff);
    unmapped = '{16'h0024, 16'h0100, 16'h1ffc, 16'h3800, 16'h3ffc, 16'h8000, 16'hfffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random_word());
      reg_check(unmapped[i], 32'd0);
    end
    check_register_defaults();
    reg_write(ADDR_BAND, 32'hffff_ffff);
    reg_write(ADDR_DEPTH, 32'hffff_ffff);
    reg_write(ADDR_CHANNELS, 32'hffff_ffff);
    reg_write(ADDR_BLEND, 32'hffff_ffff);
    reg_check(ADDR_BAND, 32'hffff_ffff);
    reg_check(ADDR_DEPTH, 32'h0000_000f);
    reg_check(ADDR_CHANNELS, 32'h001f_1f1f);
    reg_check(ADDR_BLEND, 32'h0000_000f);
    reg_write(ADDR_BLEND | 16'h3, 32'd5);
    reg_check(ADDR_BLEND, 32'd5);
    reg_check(ADDR_BLEND | 16'h2, 32'd5);

    // byte strobes of the settings
    reg_write(ADDR_BAND, 32'h1122_3344, 4'b0101);
    reg_check(ADDR_BAND, 32'hff22_ff44);
    reg_write(ADDR_BAND, 32'h5566_7788, 4'b1010);
    reg_check(ADDR_BAND, 32'h5522_7744);
    reg_write(ADDR_CHANNELS, 32'h0003_0201, 4'b0101);
    reg_check(ADDR_CHANNELS, 32'h0003_1f01);
    reg_write(ADDR_CHANNELS, 32'h0c0c_0909, 4'b1010);
    reg_check(ADDR_CHANNELS, 32'h0003_0901);
    reg_write(ADDR_DEPTH, 32'h0000_0003, 4'b1110);
    reg_check(ADDR_DEPTH, 32'h0000_000f);
    reg_write(ADDR_BLEND, 32'h0000_0003, 4'b1110);
    reg_check(ADDR_BLEND, 32'd5);

    load_weights();
    check_all_weights();

    // high half before low half, on a word the tile uses
    window_half_write(100, 1'b1, random_word(), 4'hf, OKAY);
    window_check(100);
    window_half_write(100, 1'b0, weights[100][31:0], 4'hf, OKAY);
    window_check(100);
    window_half_write(100, 1'b1, weights[100][63:32], 4'hf, OKAY, 2);
    window_check(100);

    // a lone high half commits the low half staged at another address
    window_half_write(723, 1'b0, random_word(), 4'hf, OKAY, 1);
    window_check(723);
    window_half_write(700, 1'b1, random_word(), 4'hf, OKAY);
    window_check(700);
    window_check(723);
    window_write(700, weights[700]);
    window_check(700);

    // a lone low half writes nothing
    window_half_write(701, 1'b0, random_word(), 4'hf, OKAY);
    window_check(701);
    window_half_write(724, 1'b1, random_word(), 4'h0, OKAY);
    window_check(724);

    // partial strobes, also restoring words the tile uses
    window_half_write(725, 1'b0, random_word(), 4'b0101, OKAY);
    window_half_write(725, 1'b1, random_word(), 4'b1000, OKAY);
    window_check(725);
    for (int w = 714; w <= 722; w += 4) begin
      window_half_write(w, 1'b0, random_word(), 4'hf, OKAY);
      window_half_write(w, 1'b1, random_word(), 4'hf, OKAY);
      window_check(w);
      window_half_write(w, 1'b0, weights[w][31:0], 4'b0011, OKAY);
      window_half_write(w, 1'b1, weights[w][63:32], 4'b0110, OKAY);
      window_check(w);
      window_half_write(w, 1'b0, weights[w][31:0], 4'b1100, OKAY);
      window_half_write(w, 1'b1, weights[w][63:32], 4'b1001, OKAY);
      window_check(w);
    end
    window_half_write(0, 1'b0, 32'hdead_beef, 4'h0, OKAY);
    window_half_write(0, 1'b1, 32'hdead_beef, 4'h0, OKAY);
    window_check(0);
    window_write(0, weights[0]);

    // address bits 1:0 are ignored in the window too
    for (int half = 0; half < 2; half++) begin
      axil_read(window_address(5, half[0]) | 16'h3, data, response);
      if (response != OKAY || data !== memory_model[5][32 * half +: 32]) begin
        fail($sformatf("window read at 0x%04h: 0x%08h, response %0d", window_address(5, half[0]) | 16'h3, data, response));
      end
    end

    // a write and a read of the window issued together
    for (int half = 0; half < 2; half++) begin
      saved = memory_model[726 + half];
      fork
        window_half_write(726 + half, 1'b1, random_word(), 4'hf, OKAY);
        begin
          window_half_read(726 + half, half[0], data, response);
          value = {32'd0, data};
        end
      join
      if (response != OKAY || value[31:0] !== memory_model[726 + half][32 * half +: 32]) begin
        fail($sformatf("read issued with a write of word %0d returned 0x%08h, the new word holds 0x%016h (old 0x%016h)",
                       726 + half, value[31:0], memory_model[726 + half], saved));
      end
    end

    // enable and a window read in the same cycle
    fork
      reg_write(ADDR_CTRL, 32'd1);
      window_half_read(100, 1'b1, data, response);
    join
    if (!((response == OKAY && data === memory_model[100][63:32]) || (response == SLVERR && data === 32'd0))) begin
      fail($sformatf("window read racing ENABLE returned 0x%08h with response %0d", data, response));
    end
    reg_check(ADDR_STATUS, 32'd0);
    window_write(100, random_long(), SLVERR);
    window_read(100, value, SLVERR);

    // a tile with window accesses while it runs
    write_settings(0);
    isp_gap = 1;
    set_pixel_rate(1, 1);
    tag_content[case_tag(0)] = 0;
    isp_queue.push_back(isp_job(0, case_tag(0)));
    push_pixel_tile(case_tag(0));
    expect_tile(case_tag(0), 0);
    mask_order.push_back(case_tag(0));
    while (isp_tiles_taken < 1) @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      repeat (1500) @(posedge clk);
      touched.push_back(random_range(0, 722));
      window_write(touched[touched.size() - 1], random_long(), SLVERR);
      touched.push_back(random_range(0, 722));
      window_half_write(touched[touched.size() - 1], 1'b1, random_word(), 4'hf, SLVERR);
      window_read(random_range(0, 722), value, SLVERR);
    end
    reg_write(ADDR_CTRL, 32'd0);
    reg_check(ADDR_STATUS, STATUS_BUSY);
    window_write(648, random_long(), SLVERR);
    window_half_write(715, 1'b0, random_word(), 4'hf, SLVERR);
    wait_outputs(1, 1);
    wait_window_open(4000);
    window_half_write(727, 1'b1, random_word(), 4'hf, OKAY);
    window_check(727);
    foreach (touched[i]) window_check(touched[i]);
    window_check(648);
    window_check(715);
    reg_check(ADDR_TILES, 32'd1);
  endtask

  task automatic run_tags();
    logic [31:0] data;
    int stray_mismatch;
    pixel_job_t job;
    isp_job_t cut;
    watchdog_cycles = 500000;
    load_case("seam");
    power_up();
    load_weights();
    set_pixel_rate(1, 1);

    // At one ISP beat in eight cycles tile 0x00 still loads when mask 0xfe is discarded, so the loader's
    // writes hold up the display's first fetches, which the discard then leaves stale.
    isp_gap = 8;

    // beats without a start on an idle block
    job = pixel_tile(8'h00);
    job.beats = 0;
    job.stray = 3;
    pass_queue.push_back(job);
    job.stray = 5;
    virt_queue.push_back(job);
    while (pixel_jobs_done[0] < 1 || pixel_jobs_done[1] < 1) @(posedge clk);
    repeat (50) @(posedge clk);
    reg_read(ADDR_MISMATCH, data);
    stray_mismatch = int'(data);
    note($sformatf("MISMATCH after beats without a start: %0d", stray_mismatch));
    if (stray_mismatch != 0) fail($sformatf("MISMATCH %0d after two runs of beats without a start", stray_mismatch));
    if (comp_tiles_done != 0) fail("a comp tile came out of beats without a start");

    // ISP tiles 0xfe, 0x00 and 0x01, with 0xfd and 0xff lost because the next start beat cuts them short
    write_settings(0);
    reg_write(ADDR_CTRL, 32'd1);
    tag_content[8'hfe] = 0;
    tag_content[8'h00] = 1;
    tag_content[8'h01] = 2;
    cut = isp_job(3, 8'hfd);
    cut.beats = 300;
    isp_queue.push_back(cut);
    isp_queue.push_back(isp_job(0, 8'hfe));
    cut.tag = 8'hff;
    isp_queue.push_back(cut);
    isp_queue.push_back(isp_job(1, 8'h00));
    isp_queue.push_back(isp_job(2, 8'h01));

    // pass starts with 0xfd and virt with 0xfe, both dropped as the older of their pairs; pixel tile 0xff
    // waits, discards mask 0xfe and gets a zero mask from the newer mask 0x00
    pass_queue.push_back(pixel_tile(8'hfd));
    pass_queue.push_back(pixel_tile(8'hff));
    virt_queue.push_back(pixel_tile(8'hfe));
    virt_queue.push_back(pixel_tile(8'hff));
    expect_tile(8'hff, ZERO_MASK);
    mask_order.push_back(8'hfe);
    mask_order.push_back(8'h00);
    mask_order.push_back(8'h01);

    // pixel tile 0x01 comes once mask 0x00 is out, so its discard stops a display already started
    // Ahead of it pass repeats 0xff and virt sends 0x00, both cut short. Their start beats wait at the ports
    // behind tile 0xff, and each is dropped there as the older of its pair.
    while (mask_tiles_done < 2) @(posedge clk);
    job = pixel_tile(8'hff);
    job.beats = 16;
    pass_queue.push_back(job);
    job.tag = 8'h00;
    virt_queue.push_back(job);

    // pass holds back the last beat of tile 0x01 for 24 cycles, so virt sends its own first
    job = pixel_tile(8'h01);
    job.late = 24;
    pass_queue.push_back(job);
    virt_queue.push_back(pixel_tile(8'h01));
    expect_tile(8'h01, 2);

    // Pixel tile 0x03 discards mask 0x02 in the cycle in which an idle display would start it, which comes
    // 3 cycles after the start beats are offered, and then pairs with mask 0x03.
    while (isp_jobs_done < 5) @(posedge clk);
    isp_gap = 1;
    tag_content[8'h02] = 3;
    tag_content[8'h03] = 0;
    isp_queue.push_back(isp_job(3, 8'h02));
    isp_queue.push_back(isp_job(0, 8'h03));
    mask_order.push_back(8'h02);
    mask_order.push_back(8'h03);
    expect_tile(8'h03, 0);
    while (mask_first_at[8'h02] < 0) @(posedge clk);
    job = pixel_tile(8'h03);
    job.present_at = mask_first_at[8'h02] + display_cycles(case_edges(3)) - 16 - (PIXEL_BEATS - 1) - 3;
    pass_queue.push_back(job);
    virt_queue.push_back(job);
    wait_outputs(3, 5);
    repeat (50) @(posedge clk);
    if (pass_offer_at[8'h03] != job.present_at || virt_offer_at[8'h03] != job.present_at) begin
      fail($sformatf("pixel tile 0x03 offered at cycles %0d and %0d, not %0d", pass_offer_at[8'h03], virt_offer_at[8'h03],
                     job.present_at));
    end
    if (pixel_jobs_done[0] != 6 || pixel_jobs_done[1] != 6) begin
      fail($sformatf("pixel sources ended %0d pass and %0d virt jobs, expected 6 each", pixel_jobs_done[0],
                     pixel_jobs_done[1]));
    end
    reg_check(ADDR_MISMATCH, stray_mismatch + 8);
    reg_check(ADDR_TILES, 32'd5);
  endtask

  task automatic run_disable();
    logic weights_loaded;
    watchdog_cycles = 400000;
    load_case("seam");
    power_up();
    set_pixel_rate(1, 1);
    isp_gap = 8;

    // zero-mask tiles from a disabled core while the weights load
    weights_loaded = 1'b0;
    fork
      begin
        load_weights();
        weights_loaded = 1'b1;
      end
    join_none
    pixel_stall_cycles = 0;
    push_pixel_tile(8'h30);
    push_pixel_tile(8'h31);
    expect_tile(8'h30, ZERO_MASK);
    expect_tile(8'h31, ZERO_MASK);
    wait_outputs(2, 0);
    note($sformatf("two zero-mask tiles of a disabled core stalled the pixel streams for %0d cycles", pixel_stall_cycles));
    if (pixel_stall_cycles > 2000) fail($sformatf("pixel streams stalled %0d cycles on a disabled core", pixel_stall_cycles));
    while (!weights_loaded) @(posedge clk);
    reg_check(ADDR_MISMATCH, 32'd0);

    // ENABLE cleared while a tile loads
    write_settings(0);
    reg_write(ADDR_CTRL, 32'd1);
    tag_content[8'h32] = 0;
    tag_content[8'h33] = 1;
    tag_content[8'h34] = 2;
    isp_queue.push_back(isp_job(0, 8'h32));
    isp_queue.push_back(isp_job(1, 8'h33));
    isp_queue.push_back(isp_job(2, 8'h34));
    push_pixel_tile(8'h32);
    push_pixel_tile(8'h33);
    expect_tile(8'h32, 0);
    expect_tile(8'h33, ZERO_MASK);
    mask_order.push_back(8'h32);
    wait_isp_beats(1, 300);
    reg_write(ADDR_CTRL, 32'd0);
    reg_check(ADDR_STATUS, STATUS_BUSY);
    wait_outputs(3, 1);
    pixel_stall_cycles = 0;
    wait_outputs(4, 1);
    while (isp_jobs_done < 3) @(posedge clk);
    repeat (50) @(posedge clk);
    note($sformatf("a zero-mask tile after the last tile stalled the pixel streams for %0d cycles", pixel_stall_cycles));
    if (pixel_stall_cycles > 2000) fail($sformatf("pixel streams stalled %0d cycles on a disabled core", pixel_stall_cycles));
    if (isp_jobs_done != 3) fail($sformatf("%0d ISP tiles taken, expected 3", isp_jobs_done));
    for (int i = 1; i < 3; i++) begin
      note($sformatf("ISP tile %0d took %0d cycles", i, isp_job_cycles[i]));
      if (isp_job_cycles[i] > ISP_BEATS * isp_gap + 400) fail($sformatf("dropped ISP tile %0d took %0d cycles", i, isp_job_cycles[i]));
    end
    wait_window_open(2000);
    window_write(740, random_long());
    window_check(740);
    reg_check(ADDR_TILES, 32'd1);
    if (mask_tiles_done != 1) fail($sformatf("%0d mask tiles, expected 1", mask_tiles_done));
  endtask

  // Pixels without a depth return come as depth 0, which is out of band whatever NEAR and FAR are. Tile 5
  // runs with BAND as the configuration reset leaves it, NEAR 0 and FAR 0xffff.
  task automatic run_no_return();
    watchdog_cycles = 300000;
    load_case("no_return");
    power_up();
    check_register_defaults();
    load_weights();
    isp_gap = 1;
    input_junk = 1'b1;
    set_pixel_rate(1, 1);
    reg_write(ADDR_CTRL, 32'd1);
    for (int c = 0; c < 3; c++) queue_tile(c);
    wait_outputs(3, 3);
    repeat (50) @(posedge clk);
    reg_check(ADDR_TILES, 32'd3);

    // core reset between tiles
    note("core reset");
    core_reset(8);
    repeat (12) @(posedge clk);
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_CTRL, 32'd1);
    reg_check(ADDR_TILES, 32'd0);
    for (int c = 3; c < 5; c++) queue_tile(c);
    wait_outputs(5, 5);
    repeat (50) @(posedge clk);
    reg_check(ADDR_TILES, 32'd2);

    // configuration reset between tiles
    note("configuration reset");
    cfg_reset(8);
    repeat (6) @(posedge cfg_clk);
    reg_check(ADDR_ID, ID_VALUE);
    reg_check(ADDR_CTRL, 32'd0);
    reg_check(ADDR_BAND, 32'hffff_0000);
    if (tile_info[5 * 8 + 2] !== 32'hffff_0000) fail("tile 5 of no_return does not use the reset value of BAND");
    reg_write(ADDR_DEPTH, tile_info[5 * 8 + 3]);
    reg_write(ADDR_CHANNELS, tile_info[5 * 8 + 4]);
    reg_write(ADDR_BLEND, tile_info[5 * 8 + 5]);
    reg_write(ADDR_CTRL, 32'd1);
    queue_tile(5, 1'b0);
    wait_outputs(6, 6);
    repeat (50) @(posedge clk);
    check_pixel_sources_done(6);
    reg_check(ADDR_MISMATCH, 32'd0);

    // both resets
    note("both resets");
    both_resets(1);
    repeat (12) @(posedge clk);
    check_register_defaults();
    reg_check(ADDR_STATUS, STATUS_WINDOW_OPEN);
    check_counts_done(6, 6);
  endtask

  // main
  logic run_go = 1'b0;
  logic run_known = 1'b0;

  task automatic end_run();
    note($sformatf("cycle counts checked on %0d tiles to the first mask beat and %0d to the last comp beat",
                   core_counts_checked, display_counts_checked));
    if (comp_queue.size() != 0 || mask_order.size() != 0) begin
      fail($sformatf("%0d comp and %0d mask tiles expected but never seen", comp_queue.size(), mask_order.size()));
    end
    finish_run();
  endtask

  initial begin : main
    int seed;
    for (int t = 0; t < 256; t++) tag_content[t] = -1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_f491 ^ seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    $display("run %s, clock period %0.5f ns", test_name, period_ns);
    run_go = 1'b1;
    #1;
    if (!run_known) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  // each run is a process of its own, which keeps the simulators' code per process small
  initial begin : workload_run
    wait (run_go);
    if (test_name == "workload") begin
      run_known = 1'b1;
      run_workload();
      end_run();
    end
  end

  initial begin : edges_run
    wait (run_go);
    if (test_name == "edges") begin
      run_known = 1'b1;
      run_edges();
      end_run();
    end
  end

  initial begin : core_reset_run
    wait (run_go);
    if (test_name == "core_reset") begin
      run_known = 1'b1;
      run_core_reset();
      end_run();
    end
  end

  initial begin : cfg_reset_run
    wait (run_go);
    if (test_name == "cfg_reset") begin
      run_known = 1'b1;
      run_cfg_reset();
      end_run();
    end
  end

  initial begin : both_resets_run
    wait (run_go);
    if (test_name == "both_resets") begin
      run_known = 1'b1;
      run_both_resets();
      end_run();
    end
  end

  initial begin : backpressure_run
    wait (run_go);
    if (test_name == "backpressure") begin
      run_known = 1'b1;
      run_backpressure();
      end_run();
    end
  end

  initial begin : window_run
    wait (run_go);
    if (test_name == "window") begin
      run_known = 1'b1;
      run_window();
      end_run();
    end
  end

  initial begin : tags_run
    wait (run_go);
    if (test_name == "tags") begin
      run_known = 1'b1;
      run_tags();
      end_run();
    end
  end

  initial begin : disable_run
    wait (run_go);
    if (test_name == "disable") begin
      run_known = 1'b1;
      run_disable();
      end_run();
    end
  end

  initial begin : seam_run
    wait (run_go);
    if (test_name == "seam") begin
      run_known = 1'b1;
      run_seam();
      end_run();
    end
  end

  initial begin : mixed_run
    wait (run_go);
    if (test_name == "mixed") begin
      run_known = 1'b1;
      run_mixed();
      end_run();
    end
  end

  initial begin : no_return_run
    wait (run_go);
    if (test_name == "no_return") begin
      run_known = 1'b1;
      run_no_return();
      end_run();
    end
  end

endmodule
