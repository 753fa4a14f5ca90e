module hoc (
  // clocks, resets and scan
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // isp tiles
  input  logic [31:0] isp_tdata,
  input  logic        isp_tvalid,
  output logic        isp_tready,
  input  logic        isp_tlast,
  input  logic [12:0] isp_tuser,

  // passthrough pixels
  input  logic [63:0] pass_tdata,
  input  logic        pass_tvalid,
  output logic        pass_tready,
  input  logic        pass_tlast,
  input  logic [8:0]  pass_tuser,

  // virtual content
  input  logic [79:0] virt_tdata,
  input  logic        virt_tvalid,
  output logic        virt_tready,
  input  logic        virt_tlast,
  input  logic [8:0]  virt_tuser,

  // composited pixels
  output logic [63:0] comp_tdata,
  output logic        comp_tvalid,
  input  logic        comp_tready,
  output logic        comp_tlast,
  output logic [8:0]  comp_tuser,

  // blended mask
  output logic [31:0] mask_tdata,
  output logic        mask_tvalid,
  input  logic        mask_tready,
  output logic        mask_tlast,
  output logic [8:0]  mask_tuser,

  // configuration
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
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready
);

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // core reset tree, one leaf for each unit
  localparam int LOADER = 0;
  localparam int SEQUENCER = 1;
  localparam int FEATURE_MEM = 2;
  localparam int WEIGHT_MEM = 3;
  localparam int ARRAY = 4;
  localparam int REQUANT = 5;
  localparam int MASK_POST = 6;
  localparam int BLENDER = 7;
  localparam int REGS_VIEW = 8;
  localparam int CORE_LEAVES = 9;

  logic                   core_reset_synced_n;
  logic                   core_reset_root;
  logic [CORE_LEAVES-1:0] core_reset;

  hoc_sync #(
    .WIDTH(1)
  ) core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_reset_synced_n)
  );

  always_ff @(posedge clk) begin
    core_reset_root <= !core_reset_synced_n;
    core_reset <= {CORE_LEAVES{core_reset_root}};
  end

  // configuration reset tree
  logic cfg_reset_synced_n;
  logic cfg_reset_root;
  logic cfg_reset;

  hoc_sync #(
    .WIDTH(1)
  ) cfg_reset_sync (
    .clk(cfg_clk),
    .async_in(cfg_rst_n),
    .sync_out(cfg_reset_synced_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_reset_root <= !cfg_reset_synced_n;
    cfg_reset <= cfg_reset_root;
  end

  // settings and status
  logic        enable;
  logic [15:0] band_near;
  logic [15:0] band_far;
  logic [3:0]  depth_shift;
  logic [4:0]  channels1;
  logic [4:0]  channels2;
  logic [4:0]  channels3;
  logic [3:0]  blend_k;
  logic        core_busy;
  logic [15:0] mismatch_count;
  logic [15:0] tile_count;

  // weight window
  logic        window_req;
  logic        window_write;
  logic [9:0]  window_addr;
  logic [63:0] window_wdata;
  logic        window_ack;
  logic [63:0] window_rdata;
  logic        window_error;

  // loader to mask post
  logic        slot_req;
  logic [7:0]  slot_tag;
  logic [3:0]  slot_edges;
  logic [3:0]  slot_blend_k;
  logic        slot_grant;
  logic [1:0]  slot_id;
  logic        slot_cancel;
  logic [1:0]  slot_cancel_id;
  logic        last_valid;
  logic [1:0]  last_slot;
  logic [8:0]  last_index;
  logic [7:0]  last_value;
  logic        last_ready;

  // loader to feature memory
  logic        fill_write;
  logic [9:0]  fill_address;
  logic [63:0] fill_data;

  // loader to sequencer
  logic        group_a_free;
  logic        tile_loaded;
  logic        tile_start;
  logic [4:0]  tile_channels1;
  logic [4:0]  tile_channels2;
  logic [4:0]  tile_channels3;
  logic [3:0]  tile_edges;
  logic [1:0]  tile_slot;
  logic        loader_busy;

  // sequencer to memories
  logic        feature_read;
  logic        feature_read_group;
  logic [9:0]  feature_read_address;
  logic        weight_read;
  logic [9:0]  weight_read_address;
  logic        weight_read_high;

  // sequencer to array
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [4:0]  tap_slot;
  logic        load_valid;
  logic        load_param;
  logic [3:0]  load_column;
  logic [4:0]  load_slot;

  // sequencer to requantizer
  logic        pixel_valid;
  logic [1:0]  pixel_layer;
  logic [4:0]  pixel_base;
  logic [4:0]  pixel_channels;
  logic [8:0]  pixel_address;
  logic        pixel_outside;
  logic [3:0]  pixel_x;
  logic [3:0]  pixel_y;
  logic [1:0]  pixel_slot;
  logic        pixel_tile_end;
  logic        requant_idle;
  logic        tile_done;

  // memories to array and requantizer
  logic [63:0] activation;
  logic [63:0] weight_word;
  logic        table_read;
  logic [9:0]  table_address;

  // array to requantizer
  logic        result_ready;
  logic [31:0] result_acc;
  logic [15:0] result_scale;
  logic [4:0]  result_shift;

  // requantizer to feature memory
  logic        access;
  logic        access_write;
  logic        access_group;
  logic [9:0]  access_address;
  logic [63:0] access_data;
  logic [63:0] access_read_data;

  // requantizer to mask post
  logic        logit_valid;
  logic [1:0]  logit_slot;
  logic [3:0]  logit_x;
  logic [3:0]  logit_y;
  logic [7:0]  logit_value;

  // mask post to blender
  logic        queue_valid;
  logic [7:0]  queue_tag;
  logic        tile_pending;
  logic        pair_use;
  logic        pair_discard;
  logic        feather_valid;
  logic [15:0] feather_data;
  logic        feather_last;
  logic        feather_taken;

  hoc_regs regs (
    .clk(cfg_clk),
    .reset(cfg_reset),
    .scan_en(scan_en),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .enable(enable),
    .band_near(band_near),
    .band_far(band_far),
    .depth_shift(depth_shift),
    .channels1(channels1),
    .channels2(channels2),
    .channels3(channels3),
    .blend_k(blend_k),
    .core_busy(core_busy),
    .core_in_reset(core_reset[REGS_VIEW]),
    .mismatch_count(mismatch_count),
    .tile_count(tile_count),
    .window_req(window_req),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_wdata(window_wdata),
    .window_ack(window_ack),
    .window_rdata(window_rdata),
    .window_error(window_error)
  );

  hoc_loader loader (
    .clk(clk),
    .reset(core_reset[LOADER]),
    .scan_en(scan_en),
    .isp_tdata(isp_tdata),
    .isp_tvalid(isp_tvalid),
    .isp_tready(isp_tready),
    .isp_tlast(isp_tlast),
    .isp_tuser(isp_tuser),
    .enable(enable),
    .band_near(band_near),
    .band_far(band_far),
    .depth_shift(depth_shift),
    .channels1(channels1),
    .channels2(channels2),
    .channels3(channels3),
    .blend_k(blend_k),
    .slot_req(slot_req),
    .slot_tag(slot_tag),
    .slot_edges(slot_edges),
    .slot_blend_k(slot_blend_k),
    .slot_grant(slot_grant),
    .slot_id(slot_id),
    .slot_cancel(slot_cancel),
    .slot_cancel_id(slot_cancel_id),
    .last_valid(last_valid),
    .last_slot(last_slot),
    .last_index(last_index),
    .last_value(last_value),
    .last_ready(last_ready),
    .fill_write(fill_write),
    .fill_address(fill_address),
    .fill_data(fill_data),
    .group_a_free(group_a_free),
    .tile_loaded(tile_loaded),
    .tile_start(tile_start),
    .tile_channels1(tile_channels1),
    .tile_channels2(tile_channels2),
    .tile_channels3(tile_channels3),
    .tile_edges(tile_edges),
    .tile_slot(tile_slot),
    .loader_busy(loader_busy)
  );

  hoc_sequencer sequencer (
    .clk(clk),
    .reset(core_reset[SEQUENCER]),
    .scan_en(scan_en),
    .tile_loaded(tile_loaded),
    .tile_start(tile_start),
    .tile_channels1(tile_channels1),
    .tile_channels2(tile_channels2),
    .tile_channels3(tile_channels3),
    .tile_edges(tile_edges),
    .tile_slot(tile_slot),
    .group_a_free(group_a_free),
    .loader_busy(loader_busy),
    .core_busy(core_busy),
    .feature_read(feature_read),
    .feature_read_group(feature_read_group),
    .feature_read_address(feature_read_address),
    .weight_read(weight_read),
    .weight_read_address(weight_read_address),
    .weight_read_high(weight_read_high),
    .tap_valid(tap_valid),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_slot(tap_slot),
    .load_valid(load_valid),
    .load_param(load_param),
    .load_column(load_column),
    .load_slot(load_slot),
    .pixel_valid(pixel_valid),
    .pixel_layer(pixel_layer),
    .pixel_base(pixel_base),
    .pixel_channels(pixel_channels),
    .pixel_address(pixel_address),
    .pixel_outside(pixel_outside),
    .pixel_x(pixel_x),
    .pixel_y(pixel_y),
    .pixel_slot(pixel_slot),
    .pixel_tile_end(pixel_tile_end),
    .requant_idle(requant_idle),
    .tile_done(tile_done)
  );

  hoc_feature_mem feature_mem (
    .clk(clk),
    .reset(core_reset[FEATURE_MEM]),
    .scan_en(scan_en),
    .read(feature_read),
    .read_group(feature_read_group),
    .read_address(feature_read_address),
    .activation(activation),
    .access(access),
    .access_write(access_write),
    .access_group(access_group),
    .access_address(access_address),
    .access_data(access_data),
    .access_read_data(access_read_data),
    .fill_write(fill_write),
    .fill_address(fill_address),
    .fill_data(fill_data)
  );

  hoc_weight_mem weight_mem (
    .clk(clk),
    .reset(core_reset[WEIGHT_MEM]),
    .scan_en(scan_en),
    .read(weight_read),
    .read_address(weight_read_address),
    .read_high(weight_read_high),
    .table_read(table_read),
    .table_address(table_address),
    .weight_word(weight_word),
    .enable(enable),
    .core_busy(core_busy),
    .window_req(window_req),
    .window_write(window_write),
    .window_addr(window_addr),
    .window_wdata(window_wdata),
    .window_ack(window_ack),
    .window_rdata(window_rdata),
    .window_error(window_error)
  );

  hoc_array array (
    .clk(clk),
    .reset(core_reset[ARRAY]),
    .scan_en(scan_en),
    .activation(activation),
    .weight_word(weight_word),
    .tap_valid(tap_valid),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .tap_slot(tap_slot),
    .load_valid(load_valid),
    .load_param(load_param),
    .load_column(load_column),
    .load_slot(load_slot),
    .result_ready(result_ready),
    .result_acc(result_acc),
    .result_scale(result_scale),
    .result_shift(result_shift)
  );

  hoc_requant requant (
    .clk(clk),
    .reset(core_reset[REQUANT]),
    .scan_en(scan_en),
    .result_ready(result_ready),
    .result_acc(result_acc),
    .result_scale(result_scale),
    .result_shift(result_shift),
    .pixel_valid(pixel_valid),
    .pixel_layer(pixel_layer),
    .pixel_base(pixel_base),
    .pixel_channels(pixel_channels),
    .pixel_address(pixel_address),
    .pixel_outside(pixel_outside),
    .pixel_x(pixel_x),
    .pixel_y(pixel_y),
    .pixel_slot(pixel_slot),
    .pixel_tile_end(pixel_tile_end),
    .requant_idle(requant_idle),
    .access(access),
    .access_write(access_write),
    .access_group(access_group),
    .access_address(access_address),
    .access_data(access_data),
    .access_read_data(access_read_data),
    .table_read(table_read),
    .table_address(table_address),
    .weight_word(weight_word),
    .logit_valid(logit_valid),
    .logit_slot(logit_slot),
    .logit_x(logit_x),
    .logit_y(logit_y),
    .logit_value(logit_value),
    .tile_done(tile_done)
  );

  hoc_mask_post mask_post (
    .clk(clk),
    .reset(core_reset[MASK_POST]),
    .scan_en(scan_en),
    .slot_req(slot_req),
    .slot_tag(slot_tag),
    .slot_edges(slot_edges),
    .slot_blend_k(slot_blend_k),
    .slot_grant(slot_grant),
    .slot_id(slot_id),
    .slot_cancel(slot_cancel),
    .slot_cancel_id(slot_cancel_id),
    .last_valid(last_valid),
    .last_slot(last_slot),
    .last_index(last_index),
    .last_value(last_value),
    .last_ready(last_ready),
    .logit_valid(logit_valid),
    .logit_slot(logit_slot),
    .logit_x(logit_x),
    .logit_y(logit_y),
    .logit_value(logit_value),
    .tile_done(tile_done),
    .mask_tdata(mask_tdata),
    .mask_tvalid(mask_tvalid),
    .mask_tready(mask_tready),
    .mask_tlast(mask_tlast),
    .mask_tuser(mask_tuser),
    .queue_valid(queue_valid),
    .queue_tag(queue_tag),
    .tile_pending(tile_pending),
    .pair_use(pair_use),
    .pair_discard(pair_discard),
    .feather_valid(feather_valid),
    .feather_data(feather_data),
    .feather_last(feather_last),
    .feather_taken(feather_taken),
    .tile_count(tile_count)
  );

  hoc_blender blender (
    .clk(clk),
    .reset(core_reset[BLENDER]),
    .scan_en(scan_en),
    .enable(enable),
    .core_busy(core_busy),
    .pass_tdata(pass_tdata),
    .pass_tvalid(pass_tvalid),
    .pass_tready(pass_tready),
    .pass_tlast(pass_tlast),
    .pass_tuser(pass_tuser),
    .virt_tdata(virt_tdata),
    .virt_tvalid(virt_tvalid),
    .virt_tready(virt_tready),
    .virt_tlast(virt_tlast),
    .virt_tuser(virt_tuser),
    .comp_tdata(comp_tdata),
    .comp_tvalid(comp_tvalid),
    .comp_tready(comp_tready),
    .comp_tlast(comp_tlast),
    .comp_tuser(comp_tuser),
    .queue_valid(queue_valid),
    .queue_tag(queue_tag),
    .tile_pending(tile_pending),
    .pair_use(pair_use),
    .pair_discard(pair_discard),
    .feather_valid(feather_valid),
    .feather_data(feather_data),
    .feather_last(feather_last),
    .feather_taken(feather_taken),
    .mismatch_count(mismatch_count)
  );

  // Spare groups, spare_COLUMN_ROW on a grid of 12 x 8 (specification, Spare cells). The nine points under
  // macros whose rows the other groups reach are left out.
  hoc_spare_group spare_01_00 (.clk(clk)); hoc_spare_group spare_02_00 (.clk(clk)); hoc_spare_group spare_03_00 (.clk(clk));
  hoc_spare_group spare_04_00 (.clk(clk)); hoc_spare_group spare_05_00 (.clk(clk)); hoc_spare_group spare_06_00 (.clk(clk));
  hoc_spare_group spare_07_00 (.clk(clk)); hoc_spare_group spare_08_00 (.clk(clk)); hoc_spare_group spare_09_00 (.clk(clk));
  hoc_spare_group spare_11_00 (.clk(clk)); hoc_spare_group spare_01_01 (.clk(clk)); hoc_spare_group spare_02_01 (.clk(clk));
  hoc_spare_group spare_03_01 (.clk(clk)); hoc_spare_group spare_05_01 (.clk(clk)); hoc_spare_group spare_06_01 (.clk(clk));
  hoc_spare_group spare_08_01 (.clk(clk)); hoc_spare_group spare_09_01 (.clk(clk)); hoc_spare_group spare_11_01 (.clk(clk));
  hoc_spare_group spare_00_02 (.clk(clk)); hoc_spare_group spare_01_02 (.clk(clk)); hoc_spare_group spare_02_02 (.clk(clk));
  hoc_spare_group spare_03_02 (.clk(clk)); hoc_spare_group spare_04_02 (.clk(clk)); hoc_spare_group spare_05_02 (.clk(clk));
  hoc_spare_group spare_06_02 (.clk(clk)); hoc_spare_group spare_07_02 (.clk(clk)); hoc_spare_group spare_08_02 (.clk(clk));
  hoc_spare_group spare_09_02 (.clk(clk)); hoc_spare_group spare_10_02 (.clk(clk)); hoc_spare_group spare_11_02 (.clk(clk));
  hoc_spare_group spare_00_03 (.clk(clk)); hoc_spare_group spare_01_03 (.clk(clk)); hoc_spare_group spare_02_03 (.clk(clk));
  hoc_spare_group spare_03_03 (.clk(clk)); hoc_spare_group spare_04_03 (.clk(clk)); hoc_spare_group spare_05_03 (.clk(clk));
  hoc_spare_group spare_06_03 (.clk(clk)); hoc_spare_group spare_07_03 (.clk(clk)); hoc_spare_group spare_08_03 (.clk(clk));
  hoc_spare_group spare_09_03 (.clk(clk)); hoc_spare_group spare_10_03 (.clk(clk)); hoc_spare_group spare_11_03 (.clk(clk));
  hoc_spare_group spare_00_04 (.clk(clk)); hoc_spare_group spare_01_04 (.clk(clk)); hoc_spare_group spare_02_04 (.clk(clk));
  hoc_spare_group spare_03_04 (.clk(clk)); hoc_spare_group spare_04_04 (.clk(clk)); hoc_spare_group spare_05_04 (.clk(clk));
  hoc_spare_group spare_06_04 (.clk(clk)); hoc_spare_group spare_07_04 (.clk(clk)); hoc_spare_group spare_08_04 (.clk(clk));
  hoc_spare_group spare_09_04 (.clk(clk)); hoc_spare_group spare_10_04 (.clk(clk)); hoc_spare_group spare_11_04 (.clk(clk));
  hoc_spare_group spare_00_05 (.clk(clk)); hoc_spare_group spare_01_05 (.clk(clk)); hoc_spare_group spare_02_05 (.clk(clk));
  hoc_spare_group spare_03_05 (.clk(clk)); hoc_spare_group spare_04_05 (.clk(clk)); hoc_spare_group spare_05_05 (.clk(clk));
  hoc_spare_group spare_06_05 (.clk(clk)); hoc_spare_group spare_07_05 (.clk(clk)); hoc_spare_group spare_08_05 (.clk(clk));
  hoc_spare_group spare_09_05 (.clk(clk)); hoc_spare_group spare_10_05 (.clk(clk)); hoc_spare_group spare_11_05 (.clk(clk));
  hoc_spare_group spare_00_06 (.clk(clk)); hoc_spare_group spare_01_06 (.clk(clk)); hoc_spare_group spare_02_06 (.clk(clk));
  hoc_spare_group spare_04_06 (.clk(clk)); hoc_spare_group spare_05_06 (.clk(clk)); hoc_spare_group spare_07_06 (.clk(clk));
  hoc_spare_group spare_08_06 (.clk(clk)); hoc_spare_group spare_09_06 (.clk(clk)); hoc_spare_group spare_10_06 (.clk(clk));
  hoc_spare_group spare_11_06 (.clk(clk)); hoc_spare_group spare_00_07 (.clk(clk)); hoc_spare_group spare_01_07 (.clk(clk));
  hoc_spare_group spare_02_07 (.clk(clk)); hoc_spare_group spare_04_07 (.clk(clk)); hoc_spare_group spare_05_07 (.clk(clk));
  hoc_spare_group spare_06_07 (.clk(clk)); hoc_spare_group spare_07_07 (.clk(clk)); hoc_spare_group spare_08_07 (.clk(clk));
  hoc_spare_group spare_09_07 (.clk(clk)); hoc_spare_group spare_10_07 (.clk(clk)); hoc_spare_group spare_11_07 (.clk(clk));

endmodule
