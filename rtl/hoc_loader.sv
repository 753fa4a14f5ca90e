module hoc_loader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // isp stream
  input  logic [31:0] isp_tdata,
  input  logic        isp_tvalid,
  output logic        isp_tready,
  input  logic        isp_tlast,
  input  logic [12:0] isp_tuser,

  // settings
  input  logic        enable,
  input  logic [15:0] band_near,
  input  logic [15:0] band_far,
  input  logic [3:0]  depth_shift,
  input  logic [4:0]  channels1,
  input  logic [4:0]  channels2,
  input  logic [4:0]  channels3,
  input  logic [3:0]  blend_k,

  // mask slot
  output logic        slot_req,
  output logic [7:0]  slot_tag,
  output logic [3:0]  slot_edges,
  output logic [3:0]  slot_blend_k,
  input  logic        slot_grant,
  input  logic [1:0]  slot_id,
  output logic        slot_cancel,
  output logic [1:0]  slot_cancel_id,

  // last frame's mask
  output logic        last_valid,
  output logic [1:0]  last_slot,
  output logic [8:0]  last_index,
  output logic [7:0]  last_value,
  input  logic        last_ready,

  // feature group a
  output logic        fill_write,
  output logic [9:0]  fill_address,
  output logic [63:0] fill_data,

  // sequencer
  input  logic        group_a_free,
  output logic        tile_loaded,
  input  logic        tile_start,
  output logic [4:0]  tile_channels1,
  output logic [4:0]  tile_channels2,
  output logic [4:0]  tile_channels3,
  output logic [3:0]  tile_edges,
  output logic [1:0]  tile_slot,
  output logic        loader_busy
);

  localparam int DEPTH = 4;
  localparam logic [9:0] LAST_BEAT = 10'd575;

  typedef enum logic [1:0] {
    DROP,
    CLAIM,
    LOAD,
    ABORT
  } mode_t;

  mode_t mode;

  // isp input register
  // verilator lint_off UNUSEDSIGNAL
  logic        unused_last;
  // verilator lint_on UNUSEDSIGNAL
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [12:0] in_user;
  logic        in_taken;
  logic        ready_copy;

  assign unused_last = isp_tlast;

  always_ff @(posedge clk) begin
    in_data <= isp_tdata;
    in_user <= isp_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= isp_tvalid;
      in_ready <= ready_copy;
    end
  end

  assign in_taken = in_valid && in_ready;

  // beat buffer
  // The ready flop sees the buffer two beats late, so it counts both beats that may
  // still arrive before it can drop, and leaves out this cycle's pop to stay short.
  // Its copy serves the logic here, so the port flop drives the pin alone.
  logic [1:0]  buffer_write_pointer;
  logic [1:0]  buffer_read_pointer;
  logic [2:0]  buffer_count;
  logic [2:0]  buffer_count_next;
  logic [31:0] buffer_data [DEPTH];
  logic [12:0] buffer_user [DEPTH];
  logic        buffer_begins [DEPTH];
  logic        pop;

  for (genvar e = 0; e < DEPTH; e++) begin : buffer_entry
    logic        entry_clock;
    logic [31:0] data;
    logic [12:0] user;
    logic        begins;

    hoc_clock_gate gate (
      .clk       (clk),
      .enable    (reset | (in_taken & buffer_write_pointer == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= in_data;
      user <= in_user;
      begins <= in_user[0] && enable;
    end

    assign buffer_data[e] = data;
    assign buffer_user[e] = user;
    assign buffer_begins[e] = begins;
  end

  assign buffer_count_next = buffer_count + 3'(in_taken) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_count <= '0;
      isp_tready <= 1'b0;
      ready_copy <= 1'b0;
    end else begin
      if (in_taken) begin
        buffer_write_pointer <= buffer_write_pointer + 2'd1;
      end
      if (pop) begin
        buffer_read_pointer <= buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count_next;
      isp_tready <= buffer_count + 3'(in_taken) + 3'(ready_copy) <= 3'(DEPTH - 1);
      ready_copy <= buffer_count + 3'(in_taken) + 3'(ready_copy) <= 3'(DEPTH - 1);
    end
  end

  logic        head_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] head_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        head_start;
  logic        head_begins;
  logic [15:0] head_depth;

  assign head_valid = buffer_count != 3'd0;
  assign head_data = buffer_data[buffer_read_pointer];
  assign head_start = buffer_user[buffer_read_pointer][0];
  assign head_begins = buffer_begins[buffer_read_pointer];
  assign head_depth = head_data[23:8];

  // engine
  logic       head_claimed;
  logic       convert_valid;
  logic       pending;
  logic [9:0] beat;
  logic [4:0] beat_x;
  logic [4:0] beat_y;
  logic       claim;
  logic       take_beat;
  logic       abort;
  logic       release_slot;
  logic       finish;
  logic       can_write;
  logic       last_free;

  assign can_write = group_a_free && !pending;
  assign last_free = !last_valid || last_ready;

  always_comb begin
    pop = 1'b0;
    claim = 1'b0;
    take_beat = 1'b0;
    abort = 1'b0;
    release_slot = 1'b0;
    case (mode)
      DROP: begin
        if (head_valid) begin
          if (head_start && head_begins) begin
            claim = !convert_valid;
          end else begin
            pop = 1'b1;
          end
        end
      end
      LOAD: begin
        if (head_valid) begin
          if (head_start && !head_claimed) begin
            abort = 1'b1;
          end else if (can_write && last_free) begin
            pop = 1'b1;
            take_beat = 1'b1;
          end
        end
      end
      ABORT: begin
        release_slot = !convert_valid && !last_valid;
      end
      default: begin
      end
    endcase
  end

  assign finish = take_beat && beat == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= DROP;
      head_claimed <= 1'b0;
      slot_req <= 1'b0;
      slot_cancel <= 1'b0;
      pending <= 1'b0;
    end else begin
      case (mode)
        DROP: begin
          if (claim) begin
            mode <= CLAIM;
          end
        end
        CLAIM: begin
          if (slot_grant) begin
            mode <= LOAD;
          end
        end
        LOAD: begin
          if (abort) begin
            mode <= ABORT;
          end else if (finish) begin
            mode <= DROP;
          end
        end
        default: begin
          if (release_slot) begin
            mode <= DROP;
          end
        end
      endcase
      if (claim) begin
        head_claimed <= 1'b1;
      end else if (pop) begin
        head_claimed <= 1'b0;
      end
      if (claim) begin
        slot_req <= 1'b1;
      end else if (slot_grant) begin
        slot_req <= 1'b0;
      end
      slot_cancel <= release_slot;
      if (finish) begin
        pending <= 1'b1;
      end else if (tile_start) begin
        pending <= 1'b0;
      end
    end
  end

  // beat position
  logic position_clock;

  hoc_clock_gate position_gate (
    .clk       (clk),
    .enable    (reset | (mode == CLAIM && slot_grant) | take_beat),
    .scan_en   (scan_en),
    .gated_clk (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (reset || mode == CLAIM) begin
      beat <= '0;
      beat_x <= '0;
      beat_y <= '0;
    end else begin
      beat <= beat + 10'd1;
      if (beat_x == 5'd23) begin
        beat_x <= '0;
        beat_y <= beat_y + 5'd1;
      end else begin
        beat_x <= beat_x + 5'd1;
      end
    end
  end

  // tile settings, copied when the start beat is claimed
  logic        settings_clock;
  logic [15:0] near;
  logic [15:0] far;
  logic [3:0]  shift;
  logic [4:0]  channels [3];

  function automatic logic [4:0] channel_count(logic [4:0] raw);
    return (raw == 5'd0 || raw > 5'd16) ? 5'd16 : raw;
  endfunction

  hoc_clock_gate settings_gate (
    .clk       (clk),
    .enable    (reset | claim),
    .scan_en   (scan_en),
    .gated_clk (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    slot_tag <= buffer_user[buffer_read_pointer][8:1];
    slot_edges <= buffer_user[buffer_read_pointer][12:9];
    slot_blend_k <= blend_k;
    near <= band_near;
    far <= band_far;
    shift <= depth_shift;
    channels[0] <= channel_count(channels1);
    channels[1] <= channel_count(channels2);
    channels[2] <= channel_count(channels3);
  end

  logic slot_clock;

  hoc_clock_gate slot_gate (
    .clk       (clk),
    .enable    (reset | (mode == CLAIM && slot_grant)),
    .scan_en   (scan_en),
    .gated_clk (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    last_slot <= slot_id;
  end

  assign slot_cancel_id = last_slot;

  // loaded tile, held for the sequencer
  logic tile_clock;

  hoc_clock_gate tile_gate (
    .clk       (clk),
    .enable    (reset | finish),
    .scan_en   (scan_en),
    .gated_clk (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_channels1 <= channels[0];
    tile_channels2 <= channels[1];
    tile_channels3 <= channels[2];
    tile_edges <= slot_edges;
    tile_slot <= last_slot;
  end

  assign tile_loaded = pending;

  // input conversion
  logic [9:0]  convert_address;
  logic [6:0]  convert_luma;
  logic [6:0]  convert_mask;
  logic        convert_in_band;
  logic [15:0] convert_offset;
  logic [15:0] shifted_offset;
  logic [6:0]  depth_channel;

  always_ff @(posedge clk) begin
    convert_address <= beat;
    convert_luma <= head_data[7:1];
    convert_mask <= head_data[31:25];
    convert_in_band <= head_depth != 16'd0 && head_depth >= near && head_depth <= far;
    convert_offset <= head_depth - near;
  end

  assign shifted_offset = convert_offset >> shift;
  assign depth_channel = |shifted_offset[15:7] ? 7'd127 : shifted_offset[6:0];

  always_ff @(posedge clk) begin
    fill_address <= convert_address;
    fill_data <= convert_in_band ? {40'd0, 1'b0, convert_mask, 1'b0, depth_channel, 1'b0, convert_luma} : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      convert_valid <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      convert_valid <= take_beat;
      fill_write <= convert_valid;
    end
  end

  // last frame's mask for the tile and its ring
  logic       inside_x;
  logic       inside_y;
  logic       ring_x;
  logic       ring_y;
  logic       in_region;
  logic [8:0] region_index;
  logic       last_clock;

  assign inside_x = beat_x >= 5'd4 && beat_x <= 5'd19;
  assign inside_y = beat_y >= 5'd4 && beat_y <= 5'd19;
  assign ring_x = beat_x >= 5'd3 && beat_x <= 5'd20;
  assign ring_y = beat_y >= 5'd3 && beat_y <= 5'd20;
  assign in_region = ring_x && ring_y;

  always_comb begin
    if (inside_x && inside_y) begin
      region_index = {1'b0, beat_y[3:0] - 4'd4, beat_x[3:0] - 4'd4};
    end else if (beat_y == 5'd3) begin
      region_index = 9'd256 + 9'(beat_x - 5'd3);
    end else if (beat_y == 5'd20) begin
      region_index = 9'd274 + 9'(beat_x - 5'd3);
    end else if (beat_x == 5'd3) begin
      region_index = 9'd292 + 9'(beat_y - 5'd4);
    end else begin
      region_index = 9'd308 + 9'(beat_y - 5'd4);
    end
  end

  hoc_clock_gate last_gate (
    .clk       (clk),
    .enable    (reset | (take_beat & in_region)),
    .scan_en   (scan_en),
    .gated_clk (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_index <= region_index;
    last_value <= head_data[31:24];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else if (take_beat && in_region) begin
      last_valid <= 1'b1;
    end else if (last_ready) begin
      last_valid <= 1'b0;
    end
  end

  // busy from a taken start beat until the sequencer has the tile
  logic [2:0] starts_buffered;

  always_ff @(posedge clk) begin
    if (reset) begin
      starts_buffered <= '0;
      loader_busy <= 1'b0;
    end else begin
      starts_buffered <= starts_buffered + 3'(in_taken && in_user[0] && enable) - 3'(pop && head_start && head_begins);
      loader_busy <= mode != DROP || pending || starts_buffered != 3'd0 || (in_taken && in_user[0] && enable);
    end
  end

endmodule
