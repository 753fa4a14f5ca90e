module hoc_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // axi4-lite slave, address bits 1:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [15:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // settings
  output logic        enable,
  output logic [15:0] band_near,
  output logic [15:0] band_far,
  output logic [3:0]  depth_shift,
  output logic [4:0]  channels1,
  output logic [4:0]  channels2,
  output logic [4:0]  channels3,
  output logic [3:0]  blend_k,

  // status
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic [15:0] mismatch_count,
  input  logic [15:0] tile_count,

  // weight window transfer
  output logic        window_req,
  output logic        window_write,
  output logic [9:0]  window_addr,
  output logic [63:0] window_wdata,
  input  logic        window_ack,
  input  logic [63:0] window_rdata,
  input  logic        window_error
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [31:0] ID_VALUE = 32'h484F_4302;

  // word addresses, byte address bits 15:2
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_BAND = 14'h0003;
  localparam logic [13:0] ADDR_DEPTH = 14'h0004;
  localparam logic [13:0] ADDR_CHANNELS = 14'h0005;
  localparam logic [13:0] ADDR_BLEND = 14'h0006;
  localparam logic [13:0] ADDR_MISMATCH = 14'h0007;
  localparam logic [13:0] ADDR_TILES = 14'h0008;

  // 0x2000 to 0x37FF
  function automatic logic in_window(logic [13:9] word_address);
    return word_address[13:11] == 3'b001 && word_address[10:9] != 2'b11;
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  logic window_open;

  assign window_open = !enable && !core_busy && !core_in_reset;

  // write address and data capture
  // The holding registers load on every cycle in which their ready is high, so the value taken with the
  // handshake stays once ready falls and no port input reaches a clock gate enable.
  logic        write_address_held;
  logic        write_data_held;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_clock;
  logic        write_data_clock;
  logic        write_done;

  assign write_done = axil_bvalid && axil_bready;

  hoc_clock_gate write_address_gate (
    .clk(clk),
    .enable(axil_awready || reset),
    .scan_en(scan_en),
    .gated_clk(write_address_clock)
  );

  hoc_clock_gate write_data_gate (
    .clk(clk),
    .enable(axil_wready || reset),
    .scan_en(scan_en),
    .gated_clk(write_data_clock)
  );

  always_ff @(posedge write_address_clock) begin
    write_address <= axil_awaddr[15:2];
  end

  always_ff @(posedge write_data_clock) begin
    write_data <= axil_wdata;
    write_strobe <= axil_wstrb;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        write_address_held <= 1'b1;
        axil_awready <= 1'b0;
      end else if (write_done || !write_address_held) begin
        write_address_held <= 1'b0;
        axil_awready <= 1'b1;
      end

      if (axil_wvalid && axil_wready) begin
        write_data_held <= 1'b1;
        axil_wready <= 1'b0;
      end else if (write_done || !write_data_held) begin
        write_data_held <= 1'b0;
        axil_wready <= 1'b1;
      end
    end
  end

  // read address capture
  logic        read_address_held;
  logic [13:0] read_address;
  logic        read_address_clock;
  logic        read_done;

  assign read_done = axil_rvalid && axil_rready;

  hoc_clock_gate read_address_gate (
    .clk(clk),
    .enable(axil_arready || reset),
    .scan_en(scan_en),
    .gated_clk(read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_address <= axil_araddr[15:2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_held <= 1'b0;
      axil_arready <= 1'b0;
    end else if (axil_arvalid && axil_arready) begin
      read_address_held <= 1'b1;
      axil_arready <= 1'b0;
    end else if (read_done || !read_address_held) begin
      read_address_held <= 1'b0;
      axil_arready <= 1'b1;
    end
  end

  // write decode
  logic write_waiting;
  logic write_pending;
  logic write_to_window;
  logic write_high_half;
  logic write_needs_core;
  logic write_now;
  logic write_error;

  assign write_pending = write_address_held && write_data_held && !axil_bvalid && !write_waiting;
  assign write_to_window = in_window(write_address[13:9]);
  assign write_high_half = write_to_window && write_address[0];
  assign write_needs_core = write_pending && write_high_half && !core_in_reset;
  assign write_now = write_pending && !write_needs_core;
  assign write_error = write_to_window && (write_high_half || !window_open);

  // read decode
  logic read_waiting;
  logic read_pending;
  logic read_to_window;
  logic read_needs_core;
  logic read_now;

  assign read_pending = read_address_held && !axil_rvalid && !read_waiting;
  assign read_to_window = in_window(read_address[13:9]);
  assign read_needs_core = read_pending && read_to_window && !core_in_reset;
  assign read_now = read_pending && !read_needs_core;

  // window transfer
  logic window_idle;
  logic window_start_write;
  logic window_start_read;
  logic window_done;
  logic write_finished;
  logic read_finished;

  assign window_idle = !window_req && !window_ack;
  assign window_start_write = window_idle && write_waiting;
  assign window_start_read = window_idle && read_waiting && !write_waiting;
  assign window_done = window_req && window_ack;
  assign write_finished = window_done && window_write;
  assign read_finished = window_done && !window_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_waiting <= 1'b0;
      read_waiting <= 1'b0;
      window_req <= 1'b0;
      window_write <= 1'b0;
    end else begin
      if (write_needs_core) begin
        write_waiting <= 1'b1;
      end else if (write_finished) begin
        write_waiting <= 1'b0;
      end

      if (read_needs_core) begin
        read_waiting <= 1'b1;
      end else if (read_finished) begin
        read_waiting <= 1'b0;
      end

      if (window_start_write || window_start_read) begin
        window_req <= 1'b1;
        window_write <= window_start_write;
      end else if (window_ack) begin
        window_req <= 1'b0;
      end
    end
  end

  // staging word
  logic [31:0] staging_low;
  logic [31:0] staging_high;
  logic        staging_low_write;
  logic        staging_high_write;
  logic        staging_low_clock;
  logic        staging_high_clock;

  assign staging_low_write = write_now && write_to_window && !write_high_half && window_open;
  assign staging_high_write = write_finished && !window_error;

  hoc_clock_gate staging_low_gate (
    .clk(clk),
    .enable(staging_low_write || reset),
    .scan_en(scan_en),
    .gated_clk(staging_low_clock)
  );

  hoc_clock_gate staging_high_gate (
    .clk(clk),
    .enable(staging_high_write || reset),
    .scan_en(scan_en),
    .gated_clk(staging_high_clock)
  );

  always_ff @(posedge staging_low_clock) begin
    if (reset) begin
      staging_low <= '0;
    end else begin
      staging_low <= merge_bytes(staging_low, write_data, write_strobe);
    end
  end

  always_ff @(posedge staging_high_clock) begin
    if (reset) begin
      staging_high <= '0;
    end else begin
      staging_high <= window_wdata[63:32];
    end
  end

  // request word, held while the request is up
  logic window_start;
  logic window_request_clock;

  assign window_start = window_start_write || window_start_read;

  hoc_clock_gate window_request_gate (
    .clk(clk),
    .enable(window_start || reset),
    .scan_en(scan_en),
    .gated_clk(window_request_clock)
  );

  always_ff @(posedge window_request_clock) begin
    if (window_start_write) begin
      window_addr <= write_address[10:1];
    end else begin
      window_addr <= read_address[10:1];
    end
    window_wdata <= {merge_bytes(staging_high, write_data, write_strobe), staging_low};
  end

  // settings registers
  logic settings_write;
  logic settings_clock;

  assign settings_write = write_now && (write_address == ADDR_BAND || write_address == ADDR_DEPTH
                                        || write_address == ADDR_CHANNELS || write_address == ADDR_BLEND);

  hoc_clock_gate settings_gate (
    .clk(clk),
    .enable(settings_write || reset),
    .scan_en(scan_en),
    .gated_clk(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (reset) begin
      band_near <= 16'h0000;
      band_far <= 16'hFFFF;
      depth_shift <= 4'd0;
      channels1 <= 5'd16;
      channels2 <= 5'd16;
      channels3 <= 5'd16;
      blend_k <= 4'd8;
    end else begin
      if (write_address == ADDR_BAND) begin
        if (write_strobe[0]) band_near[7:0] <= write_data[7:0];
        if (write_strobe[1]) band_near[15:8] <= write_data[15:8];
        if (write_strobe[2]) band_far[7:0] <= write_data[23:16];
        if (write_strobe[3]) band_far[15:8] <= write_data[31:24];
      end
      if (write_address == ADDR_DEPTH && write_strobe[0]) begin
        depth_shift <= write_data[3:0];
      end
      if (write_address == ADDR_CHANNELS) begin
        if (write_strobe[0]) channels1 <= write_data[4:0];
        if (write_strobe[1]) channels2 <= write_data[12:8];
        if (write_strobe[2]) channels3 <= write_data[20:16];
      end
      if (write_address == ADDR_BLEND && write_strobe[0]) begin
        blend_k <= write_data[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else if (write_now && write_address == ADDR_CTRL && write_strobe[0]) begin
      enable <= write_data[0];
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (reset) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else if (write_now) begin
      axil_bvalid <= 1'b1;
      axil_bresp <= write_error ? SLVERR : OKAY;
    end else if (write_finished) begin
      axil_bvalid <= 1'b1;
      axil_bresp <= window_error ? SLVERR : OKAY;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // read response
  // Bits 7:0 of the ID, the revision field, come from tie pairs that a metal edit can swap.
  logic [7:0]  revision;
  logic [31:0] register_value;

  hoc_metal_id #(
    .VALUE(ID_VALUE[7:0])
  ) metal_id (
    .id(revision)
  );

  logic [31:0] read_result;
  logic [1:0]  read_status;
  logic        read_response_clock;

  always_comb begin
    case (read_address)
      ADDR_ID: register_value = {ID_VALUE[31:8], revision};
      ADDR_CTRL: register_value = {31'd0, enable};
      ADDR_STATUS: register_value = {29'd0, core_in_reset, window_open, core_busy};
      ADDR_BAND: register_value = {band_far, band_near};
      ADDR_DEPTH: register_value = {28'd0, depth_shift};
      ADDR_CHANNELS: register_value = {11'd0, channels3, 3'd0, channels2, 3'd0, channels1};
      ADDR_BLEND: register_value = {28'd0, blend_k};
      ADDR_MISMATCH: register_value = {16'd0, mismatch_count};
      ADDR_TILES: register_value = {16'd0, tile_count};
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    if (read_now) begin
      read_result = read_to_window ? 32'd0 : register_value;
      read_status = read_to_window ? SLVERR : OKAY;
    end else if (window_error) begin
      read_result = 32'd0;
      read_status = SLVERR;
    end else begin
      read_result = read_address[0] ? window_rdata[63:32] : window_rdata[31:0];
      read_status = OKAY;
    end
  end

  hoc_clock_gate read_response_gate (
    .clk(clk),
    .enable(read_now || read_finished || reset),
    .scan_en(scan_en),
    .gated_clk(read_response_clock)
  );

  always_ff @(posedge read_response_clock) begin
    if (reset) begin
      axil_rdata <= 32'd0;
      axil_rresp <= OKAY;
    end else begin
      axil_rdata <= read_result;
      axil_rresp <= read_status;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axil_rvalid <= 1'b0;
    end else if (read_now || read_finished) begin
      axil_rvalid <= 1'b1;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

endmodule
