module hoc_sequencer
  import hoc_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // loader
  input  logic       tile_loaded,
  output logic       tile_start,
  input  logic [4:0] tile_channels1,
  input  logic [4:0] tile_channels2,
  input  logic [4:0] tile_channels3,
  input  logic [3:0] tile_edges,
  input  logic [1:0] tile_slot,
  output logic       group_a_free,
  input  logic       loader_busy,
  output logic       core_busy,

  // feature read
  output logic       feature_read,
  output logic       feature_read_group,
  output logic [9:0] feature_read_address,

  // weight read
  output logic       weight_read,
  output logic [9:0] weight_read_address,
  output logic       weight_read_high,

  // array taps
  output logic       tap_valid,
  output logic       tap_first,
  output logic       tap_last,
  output logic [4:0] tap_slot,

  // array loads
  output logic       load_valid,
  output logic       load_param,
  output logic [3:0] load_column,
  output logic [4:0] load_slot,

  // pixel to requantizer
  output logic       pixel_valid,
  output logic [1:0] pixel_layer,
  output logic [4:0] pixel_base,
  output logic [4:0] pixel_channels,
  output logic [8:0] pixel_address,
  output logic       pixel_outside,
  output logic [3:0] pixel_x,
  output logic [3:0] pixel_y,
  output logic [1:0] pixel_slot,
  output logic       pixel_tile_end,
  input  logic       requant_idle,
  input  logic       tile_done
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    LOAD,
    DRAIN,
    COMPUTE,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;

  // weight word of channel co's first tap
  function automatic logic [9:0] weight_start(logic [1:0] layer_index, logic [4:0] channel);
    case (layer_index)
      2'd0: return {3'd0, channel[4:1], 3'd0} + 10'(channel[4:1]);
      2'd1: return 10'd72 + {1'b0, channel, 4'd0} + {4'd0, channel, 1'b0};
      2'd2: return 10'd360 + {1'b0, channel, 4'd0} + {4'd0, channel, 1'b0};
      default: return 10'd648;
    endcase
  endfunction

  // tile settings
  logic       tile_clock;
  logic       take_tile;
  logic [4:0] channels [3];
  logic [3:0] edges;
  logic [1:0] slot;

  assign take_tile = state == IDLE && tile_loaded && requant_idle && !tile_start;

  hoc_clock_gate tile_gate (
    .clk       (clk),
    .enable    (reset | take_tile),
    .scan_en   (scan_en),
    .gated_clk (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    channels[0] <= tile_channels1;
    channels[1] <= tile_channels2;
    channels[2] <= tile_channels3;
    edges <= tile_edges;
    slot <= tile_slot;
  end

  // layer and pass
  logic       schedule_clock;
  logic       pass_end;
  logic       tile_end;
  logic       last_pass;
  logic [1:0] layer;
  logic [4:0] base;
  logic [1:0] layer_next;
  logic [4:0] base_next;

  always_comb begin
    layer_next = layer;
    base_next = base;
    if (take_tile) begin
      layer_next = 2'd0;
      base_next = '0;
    end else if (pass_end && !tile_end) begin
      if (!last_pass) begin
        base_next = base + 5'(COLUMNS);
      end else begin
        layer_next = layer + 2'd1;
        base_next = '0;
      end
    end
  end

  hoc_clock_gate schedule_gate (
    .clk       (clk),
    .enable    (reset | take_tile | pass_end),
    .scan_en   (scan_en),
    .gated_clk (schedule_clock)
  );

  always_ff @(posedge schedule_clock) begin
    if (reset) begin
      layer <= '0;
      base <= '0;
    end else begin
      layer <= layer_next;
      base <= base_next;
    end
  end

  // channel counts of the layer
  logic [4:0] inputs;
  logic [4:0] outputs;
  logic [4:0] remaining;

  always_comb begin
    case (layer)
      2'd0: begin
        inputs = 5'd3;
        outputs = channels[0];
      end
      2'd1: begin
        inputs = channels[0];
        outputs = channels[1];
      end
      2'd2: begin
        inputs = channels[1];
        outputs = channels[2];
      end
      default: begin
        inputs = channels[2];
        outputs = 5'd1;
      end
    endcase
  end

  assign remaining = outputs - base;

  // pass geometry, registered behind the layer and pass
  logic [4:0] width_last;
  logic [4:0] slot_last;
  logic [4:0] row_step;
  logic [3:0] column_last;
  logic       two_inputs;

  always_ff @(posedge clk) begin
    width_last <= 5'd21 - {2'd0, layer, 1'b0};
    row_step <= 5'd22 - {2'd0, layer, 1'b0};
    two_inputs <= inputs > 5'd8;
    slot_last <= inputs > 5'd8 ? 5'd17 : 5'd8;
    column_last <= remaining > 5'(COLUMNS) ? 4'(COLUMNS - 1) : 4'(remaining - 5'd1);
    last_pass <= remaining <= 5'(COLUMNS);
  end

  // load counters
  logic       load_params;
  logic [3:0] load_column_count;
  logic [4:0] load_item;
  logic [4:0] load_channel;
  logic [9:0] load_address;
  logic       load_end;
  logic       column_end;

  assign column_end = load_column_count == column_last;
  assign load_end = state == LOAD && load_params && column_end;

  // compute counters
  logic [4:0] x;
  logic [4:0] y;
  logic [1:0] kx;
  logic [1:0] ky;
  logic [4:0] tap;
  logic [9:0] tap_address;
  logic [9:0] pixel_base_address;
  logic [8:0] out_index;
  logic       pixel_end;
  logic       row_end;

  assign pixel_end = tap == slot_last;
  assign row_end = x == width_last;
  assign pass_end = state == COMPUTE && pixel_end && row_end && y == width_last;
  assign tile_end = layer == 2'd3;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take_tile) begin
          state_next = SETUP;
        end
      end
      SETUP: begin
        state_next = LOAD;
      end
      LOAD: begin
        if (load_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (requant_idle) begin
          state_next = COMPUTE;
        end
      end
      COMPUTE: begin
        if (pass_end) begin
          state_next = tile_end ? FINISH : SETUP;
        end
      end
      default: begin
        if (tile_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      tile_start <= 1'b0;
      group_a_free <= 1'b1;
      core_busy <= 1'b0;
    end else begin
      state <= state_next;
      tile_start <= take_tile;
      group_a_free <= state_next == IDLE || layer_next == 2'd3;
      core_busy <= loader_busy || state != IDLE;
    end
  end

  // next channel's first weight word
  // Layer 1 holds two channels a word, so an even channel is followed by the same nine words.
  // With one input pass the second pass's nine words of the channel are skipped.
  logic [9:0] column_step;

  always_comb begin
    if (layer == 2'd0) begin
      column_step = load_channel[0] ? 10'd1 : -10'd8;
    end else begin
      column_step = two_inputs ? 10'd1 : 10'd10;
    end
  end

  // load sequence: the pass's weights column by column, then its parameters
  always_ff @(posedge clk) begin
    if (state != LOAD) begin
      load_params <= 1'b0;
      load_column_count <= '0;
      load_item <= '0;
      load_channel <= base;
      load_address <= weight_start(layer, base);
    end else if (!load_params) begin
      if (load_item != slot_last) begin
        load_item <= load_item + 5'd1;
        load_address <= load_address + 10'd1;
      end else if (!column_end) begin
        load_item <= '0;
        load_column_count <= load_column_count + 4'd1;
        load_channel <= load_channel + 5'd1;
        load_address <= load_address + column_step;
      end else begin
        load_item <= '0;
        load_params <= 1'b1;
        load_column_count <= '0;
        load_channel <= base;
        load_address <= 10'd666 + {4'd0, layer, 4'd0} + 10'(base);
      end
    end else begin
      load_column_count <= load_column_count + 4'd1;
      load_channel <= load_channel + 5'd1;
      load_address <= load_address + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    weight_read_address <= load_address;
    weight_read_high <= layer == 2'd0 && load_channel[0] && !load_params;
    load_param <= load_params;
    load_column <= load_column_count;
    load_slot <= load_item;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_read <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      weight_read <= state == LOAD;
      load_valid <= state == LOAD;
    end
  end

  // compute sequence: pixels in raster order, input passes, then taps
  always_ff @(posedge clk) begin
    if (state != COMPUTE) begin
      x <= '0;
      y <= '0;
      kx <= '0;
      ky <= '0;
      tap <= '0;
      tap_address <= '0;
      pixel_base_address <= '0;
      out_index <= '0;
    end else if (kx != 2'd2) begin
      kx <= kx + 2'd1;
      tap <= tap + 5'd1;
      tap_address <= tap_address + 10'd1;
    end else if (ky != 2'd2) begin
      kx <= '0;
      ky <= ky + 2'd1;
      tap <= tap + 5'd1;
      tap_address <= tap_address + 10'(row_step);
    end else if (!pixel_end) begin
      kx <= '0;
      ky <= '0;
      tap <= tap + 5'd1;
      tap_address <= {1'b1, pixel_base_address[8:0]};
    end else begin
      kx <= '0;
      ky <= '0;
      tap <= '0;
      out_index <= out_index + 9'd1;
      if (row_end) begin
        x <= '0;
        y <= y + 5'd1;
        pixel_base_address <= pixel_base_address + 10'd3;
        tap_address <= pixel_base_address + 10'd3;
      end else begin
        x <= x + 5'd1;
        pixel_base_address <= pixel_base_address + 10'd1;
        tap_address <= pixel_base_address + 10'd1;
      end
    end
  end

  // out-of-frame test in tile coordinates x - 3 + layer and y - 3 + layer
  logic [4:0] low_limit;
  logic [4:0] high_limit;
  logic       outside;

  assign low_limit = 5'd3 - {3'd0, layer};
  assign high_limit = 5'd18 - {3'd0, layer};
  assign outside = layer != 2'd3 && ((edges[0] && x < low_limit) || (edges[1] && x > high_limit)
                                  || (edges[2] && y < low_limit) || (edges[3] && y > high_limit));

  always_ff @(posedge clk) begin
    feature_read_group <= layer[0];
    feature_read_address <= tap_address;
    tap_first <= tap == 5'd0;
    tap_last <= pixel_end;
    tap_slot <= tap;
    pixel_layer <= layer;
    pixel_base <= base;
    pixel_channels <= outputs;
    pixel_address <= out_index;
    pixel_outside <= outside;
    pixel_x <= x[3:0];
    pixel_y <= y[3:0];
    pixel_slot <= slot;
    pixel_tile_end <= tile_end && pass_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feature_read <= 1'b0;
      tap_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      feature_read <= state == COMPUTE;
      tap_valid <= state == COMPUTE;
      pixel_valid <= state == COMPUTE && pixel_end;
    end
  end

endmodule
