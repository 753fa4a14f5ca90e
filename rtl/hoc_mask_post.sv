module hoc_mask_post (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // slot allocation
  input  logic        slot_req,
  input  logic [7:0]  slot_tag,
  input  logic [3:0]  slot_edges,
  input  logic [3:0]  slot_blend_k,
  output logic        slot_grant,
  output logic [1:0]  slot_id,
  input  logic        slot_cancel,
  input  logic [1:0]  slot_cancel_id,

  // last frame's mask
  input  logic        last_valid,
  input  logic [1:0]  last_slot,
  input  logic [8:0]  last_index,
  input  logic [7:0]  last_value,
  output logic        last_ready,

  // layer-4 logits
  input  logic        logit_valid,
  input  logic [1:0]  logit_slot,
  input  logic [3:0]  logit_x,
  input  logic [3:0]  logit_y,
  input  logic [7:0]  logit_value,
  input  logic        tile_done,

  // mask stream
  output logic [31:0] mask_tdata,
  output logic        mask_tvalid,
  input  logic        mask_tready,
  output logic        mask_tlast,
  output logic [8:0]  mask_tuser,

  // display queue and feathered mask, to the blender
  output logic        queue_valid,
  output logic [7:0]  queue_tag,
  output logic        tile_pending,
  input  logic        pair_use,
  input  logic        pair_discard,
  output logic        feather_valid,
  output logic [15:0] feather_data,
  output logic        feather_last,
  input  logic        feather_taken,

  output logic [15:0] tile_count
);

  // the blender holds this many feathered pairs
  localparam int CREDITS = 16;

  function automatic logic [6:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1:    slot_base = 7'd41;
      2'd2:    slot_base = 7'd82;
      default: slot_base = 7'd0;
    endcase
  endfunction

  function automatic logic [7:0] clamp_byte(input logic signed [9:0] value);
    if (value < 0)
      clamp_byte = 8'd0;
    else if (value > 10'sd255)
      clamp_byte = 8'd255;
    else
      clamp_byte = value[7:0];
  endfunction

  // slot state

  logic [2:0] slot_busy;
  logic [2:0] slot_done;
  logic [2:0] slot_sent;
  logic [2:0] slot_shown;
  logic [3:0][7:0] slot_tags;
  logic [3:0][3:0] slot_edge_flags;
  logic [3:0][3:0] slot_k;

  logic       grant_now;
  logic [1:0] free_id;
  logic       free_any;

  always_comb begin
    free_any = 1'b1;
    free_id = 2'd0;
    if (!slot_busy[0])
      free_id = 2'd0;
    else if (!slot_busy[1])
      free_id = 2'd1;
    else if (!slot_busy[2])
      free_id = 2'd2;
    else
      free_any = 1'b0;
  end

  // a request still high during its own grant pulse is the old one
  assign grant_now = slot_req && free_any && !slot_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_grant <= 1'b0;
      slot_id <= 2'd0;
    end else begin
      slot_grant <= grant_now;
      if (grant_now)
        slot_id <= free_id;
    end
  end

  for (genvar s = 0; s < 3; s++) begin : slot_info
    logic       info_clk;
    logic [7:0] tag;
    logic [3:0] edges;
    logic [3:0] k;

    hoc_clock_gate info_gate (
      .clk       (clk),
      .enable    (reset || (grant_now && free_id == 2'(s))),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      tag <= slot_tag;
      edges <= slot_edges;
      k <= slot_blend_k;
    end

    assign slot_tags[s] = tag;
    assign slot_edge_flags[s] = edges;
    assign slot_k[s] = k;
  end

  // slot 3 never exists, but a two-bit index can still name it
  assign slot_tags[3] = 8'd0;
  assign slot_edge_flags[3] = 4'd0;
  assign slot_k[3] = 4'd0;

  // layer-4 blend and ring update

  logic       blend_active;
  logic [2:0] blend_step;
  logic [1:0] blend_slot;
  logic [3:0] blend_x;
  logic [3:0] blend_y;
  logic [7:0] blend_s;
  logic       logit_clk;

  hoc_clock_gate logit_gate (
    .clk       (clk),
    .enable    (reset || logit_valid),
    .scan_en   (scan_en),
    .gated_clk (logit_clk)
  );

  always_ff @(posedge logit_clk) begin
    blend_slot <= logit_slot;
    blend_x <= logit_x;
    blend_y <= logit_y;
    blend_s <= logit_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_active <= 1'b0;
      blend_step <= 3'd0;
    end else if (logit_valid) begin
      blend_active <= 1'b1;
      blend_step <= 3'd1;
    end else if (blend_active) begin
      blend_step <= blend_step + 3'd1;
      if (blend_step == 3'd7)
        blend_active <= 1'b0;
    end
  end

  // ring positions beside the pixel
  logic       edge_row;
  logic       edge_column;
  logic       ring_a;
  logic       ring_b;
  logic [6:0] ring_a_index;
  logic [6:0] ring_b_index;
  logic [7:0] ring_a_lanes;
  logic [7:0] ring_b_lanes;
  logic [6:0] pixel_word;
  logic [6:0] ring_a_word;
  logic [6:0] ring_b_word;

  always_comb begin
    edge_row = blend_y == 4'd0 || blend_y == 4'd15;
    edge_column = blend_x == 4'd0 || blend_x == 4'd15;
    ring_a = edge_row || edge_column;
    ring_b = edge_row && edge_column;

    if (blend_y == 4'd0)
      ring_a_index = 7'd1 + 7'(blend_x);
    else if (blend_y == 4'd15)
      ring_a_index = 7'd19 + 7'(blend_x);
    else if (blend_x == 4'd0)
      ring_a_index = 7'd36 + 7'(blend_y);
    else
      ring_a_index = 7'd52 + 7'(blend_y);

    if (blend_x == 4'd0)
      ring_b_index = 7'd36 + 7'(blend_y);
    else
      ring_b_index = 7'd52 + 7'(blend_y);

    // corners also carry the diagonal ring value, in the same word
    ring_a_lanes = 8'd1 << ring_a_index[2:0];
    if (edge_row && blend_x == 4'd0)
      ring_a_lanes = ring_a_lanes | (8'd1 << (ring_a_index[2:0] - 3'd1));
    if (edge_row && blend_x == 4'd15)
      ring_a_lanes = ring_a_lanes | (8'd1 << (ring_a_index[2:0] + 3'd1));
    ring_b_lanes = 8'd1 << ring_b_index[2:0];

    pixel_word = slot_base(blend_slot) + 7'({blend_y, blend_x[3]});
    ring_a_word = slot_base(blend_slot) + 7'd32 + 7'(ring_a_index[6:3]);
    ring_b_word = slot_base(blend_slot) + 7'd32 + 7'(ring_b_index[6:3]);
  end

  // read data of the store, two cycles after the request
  logic [63:0] store_data;

  logic [7:0]        blend_old;
  logic [7:0]        blend_new;
  logic signed [9:0] blend_delta;
  logic [63:0]       ring_a_data;
  logic [63:0]       ring_b_data;
  logic [7:0]        old_byte;
  logic [3:0]        blend_k;
  logic [11:0]       blend_sum;
  logic [7:0]        blend_value;
  logic              old_clk;
  logic              new_clk;
  logic              ring_b_clk;

  assign old_byte = store_data[8 * blend_x[2:0] +: 8];
  assign blend_k = slot_k[blend_slot];
  assign blend_sum = (12'(blend_k) + 12'd1) * 12'(blend_s) + (12'd15 - 12'(blend_k)) * 12'(blend_old) + 12'd8;
  assign blend_value = 8'(blend_sum >> 4);

  hoc_clock_gate old_gate (
    .clk       (clk),
    .enable    (reset || (blend_active && blend_step == 3'd3)),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  hoc_clock_gate new_gate (
    .clk       (clk),
    .enable    (reset || (blend_active && blend_step == 3'd4)),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  hoc_clock_gate ring_b_gate (
    .clk       (clk),
    .enable    (reset || (blend_active && blend_step == 3'd5)),
    .scan_en   (scan_en),
    .gated_clk (ring_b_clk)
  );

  always_ff @(posedge old_clk)
    blend_old <= old_byte;

  always_ff @(posedge new_clk) begin
    blend_new <= blend_value;
    ring_a_data <= store_data;
  end

  always_ff @(posedge ring_b_clk) begin
    blend_delta <= $signed({2'b00, blend_new}) - $signed({2'b00, blend_old});
    ring_b_data <= store_data;
  end

  logic [63:0] ring_a_update;
  logic [63:0] ring_b_update;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      ring_a_update[8 * lane +: 8] = clamp_byte($signed({2'b00, ring_a_data[8 * lane +: 8]}) + blend_delta);
      ring_b_update[8 * lane +: 8] = clamp_byte($signed({2'b00, ring_b_data[8 * lane +: 8]}) + blend_delta);
    end
  end

  // store write port: blend first, then the loader

  logic        write_request;
  logic [6:0]  write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        blend_write;
  logic [6:0]  blend_write_word;
  logic [63:0] blend_write_data;
  logic [7:0]  blend_write_lanes;
  logic        loader_write;
  logic [63:0] store_write_mask;

  always_comb begin
    blend_write = 1'b0;
    blend_write_word = pixel_word;
    blend_write_data = {8{blend_new}};
    blend_write_lanes = 8'd1 << blend_x[2:0];
    if (blend_active) begin
      case (blend_step)
        3'd5: blend_write = 1'b1;
        3'd6: begin
          blend_write = ring_a;
          blend_write_word = ring_a_word;
          blend_write_data = ring_a_update;
          blend_write_lanes = ring_a_lanes;
        end
        3'd7: begin
          blend_write = ring_b;
          blend_write_word = ring_b_word;
          blend_write_data = ring_b_update;
          blend_write_lanes = ring_b_lanes;
        end
        default: blend_write = 1'b0;
      endcase
    end
    loader_write = last_valid && last_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_request <= 1'b0;
      last_ready <= 1'b0;
    end else begin
      write_request <= blend_write || loader_write;
      last_ready <= !(blend_active && (blend_step == 3'd4 || (blend_step == 3'd5 && ring_a) || (blend_step == 3'd6 && ring_b)));
    end
  end

  always_ff @(posedge clk) begin
    if (blend_write) begin
      write_word <= blend_write_word;
      write_data <= blend_write_data;
      for (int lane = 0; lane < 8; lane++)
        write_mask[8 * lane +: 8] <= {8{blend_write_lanes[lane]}};
    end else begin
      write_word <= slot_base(last_slot) + 7'(last_index[8:3]);
      write_data <= {8{last_value}};
      for (int lane = 0; lane < 8; lane++)
        write_mask[8 * lane +: 8] <= {8{last_index[2:0] == 3'(lane)}};
    end
  end

  assign store_write_mask = write_mask;

  // tile completion and the queue of finished tiles

  logic       done_wait;
  logic [1:0] done_slot;
  logic       done_commit;
  logic [1:0] order [4];
  logic [1:0] order_write;
  logic [1:0] order_stream;
  logic [1:0] order_display;
  logic       stream_valid;
  logic [1:0] stream_slot;
  logic       display_valid;
  logic [1:0] display_slot;
  logic       stream_finish;
  logic       shown_now;
  logic [1:0] shown_slot;

  // the last logit's writes must land before the tile is read
  assign done_commit = done_wait && !blend_active && !logit_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_wait <= 1'b0;
      done_slot <= 2'd0;
    end else if (tile_done) begin
      done_wait <= 1'b1;
      done_slot <= logit_slot;
    end else if (done_commit) begin
      done_wait <= 1'b0;
    end
  end

  assign stream_valid = order_stream != order_write;
  assign stream_slot = order[order_stream];
  assign display_valid = order_display != order_write;
  assign display_slot = order[order_display];

  always_ff @(posedge clk) begin
    if (done_commit)
      order[order_write] <= done_slot;
  end

  logic [3:0] done_flags;
  logic [2:0] busy_next;
  logic [2:0] done_next;
  logic [2:0] sent_next;
  logic [2:0] shown_next;
  logic [1:0] display_next;
  logic [1:0] write_next;

  assign done_flags = {1'b0, slot_done};

  always_comb begin
    busy_next = slot_busy;
    done_next = slot_done;
    sent_next = slot_sent;
    shown_next = slot_shown;
    if (grant_now)
      busy_next[free_id] = 1'b1;
    if (slot_cancel && !done_flags[slot_cancel_id])
      busy_next[slot_cancel_id] = 1'b0;
    if (done_commit)
      done_next[done_slot] = 1'b1;
    if (stream_finish)
      sent_next[stream_slot] = 1'b1;
    if (pair_discard && display_valid)
      shown_next[display_slot] = 1'b1;
    if (shown_now)
      shown_next[shown_slot] = 1'b1;
    for (int s = 0; s < 3; s++) begin
      if (slot_busy[s] && slot_done[s] && slot_sent[s] && slot_shown[s])
        busy_next[s] = 1'b0;
      if (!busy_next[s]) begin
        done_next[s] = 1'b0;
        sent_next[s] = 1'b0;
        shown_next[s] = 1'b0;
      end
    end
    write_next = order_write + 2'(done_commit);
    display_next = order_display + 2'((pair_use || pair_discard) && display_valid);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= 3'b000;
      slot_done <= 3'b000;
      slot_sent <= 3'b000;
      slot_shown <= 3'b000;
      order_write <= 2'd0;
      order_stream <= 2'd0;
      order_display <= 2'd0;
      queue_valid <= 1'b0;
      tile_pending <= 1'b0;
    end else begin
      slot_busy <= busy_next;
      slot_done <= done_next;
      slot_sent <= sent_next;
      slot_shown <= shown_next;
      order_write <= write_next;
      order_stream <= order_stream + 2'(stream_finish);
      order_display <= display_next;
      queue_valid <= display_next != write_next;
      tile_pending <= |(busy_next & ~done_next);
    end
  end

  // the head's tag is read only while queue_valid is high
  always_ff @(posedge clk) begin
    if (display_next == order_write)
      queue_tag <= slot_tags[done_slot];
    else
      queue_tag <= slot_tags[order[display_next]];
  end

  logic count_clk;

  hoc_clock_gate count_gate (
    .clk       (clk),
    .enable    (reset || done_commit),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      tile_count <= 16'd0;
    else
      tile_count <= tile_count + 16'd1;
  end

  // store read port: blend first, then the mask stream and the display in turn

  logic       blend_read;
  logic [6:0] blend_read_word;
  logic       stream_request;
  logic [6:0] stream_word_address;
  logic       fetch_request;
  logic [6:0] fetch_word_address;
  logic       stream_grant;
  logic       fetch_grant;
  logic       turn;

  logic       read_request;
  logic [6:0] read_word;
  logic       read_stream_1;
  logic       read_fetch_1;
  logic       read_stream_2;
  logic       read_fetch_2;
  logic       read_high_2;

  always_comb begin
    blend_read = 1'b0;
    blend_read_word = pixel_word;
    if (blend_active) begin
      case (blend_step)
        3'd1: blend_read = 1'b1;
        3'd2: begin
          blend_read = ring_a;
          blend_read_word = ring_a_word;
        end
        3'd3: begin
          blend_read = ring_b;
          blend_read_word = ring_b_word;
        end
        default: blend_read = 1'b0;
      endcase
    end
    stream_grant = !blend_read && stream_request && (!fetch_request || !turn);
    fetch_grant = !blend_read && fetch_request && (!stream_request || turn);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      read_stream_1 <= 1'b0;
      read_fetch_1 <= 1'b0;
      read_stream_2 <= 1'b0;
      read_fetch_2 <= 1'b0;
      turn <= 1'b0;
    end else begin
      read_request <= blend_read || stream_grant || fetch_grant;
      read_stream_1 <= stream_grant;
      read_fetch_1 <= fetch_grant;
      read_stream_2 <= read_stream_1;
      read_fetch_2 <= read_fetch_1;
      if (stream_grant)
        turn <= 1'b1;
      else if (fetch_grant)
        turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (blend_read)
      read_word <= blend_read_word;
    else if (stream_grant)
      read_word <= stream_word_address;
    else
      read_word <= fetch_word_address;
    read_high_2 <= read_word[6];
  end

  logic [63:0] store_low_data;
  logic [63:0] store_high_data;

  hoc_rf_64x64 store_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request && !read_word[6]),
    .read_address  (read_word[5:0]),
    .read_data     (store_low_data),
    .write_enable  (write_request && !write_word[6]),
    .write_address (write_word[5:0]),
    .write_data    (write_data),
    .write_mask    (store_write_mask)
  );

  hoc_rf_64x64 store_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_request && read_word[6]),
    .read_address  (read_word[5:0]),
    .read_data     (store_high_data),
    .write_enable  (write_request && write_word[6]),
    .write_address (write_word[5:0]),
    .write_data    (write_data),
    .write_mask    (store_write_mask)
  );

  assign store_data = read_high_2 ? store_high_data : store_low_data;

  // mask stream

  logic [5:0]  stream_issued;
  logic [1:0]  stream_flight;
  logic [1:0][63:0] stream_buffer;
  logic [1:0]  stream_count;
  logic        stream_read;
  logic        stream_write;
  logic        stream_half;
  logic [5:0]  stream_beat;
  logic        stream_load;
  logic        stream_pop;

  assign stream_request = stream_valid && !stream_issued[5] && 3'(stream_count) + 3'(stream_flight) < 3'd2;
  assign stream_word_address = slot_base(stream_slot) + 7'(stream_issued[4:0]);
  assign stream_load = (!mask_tvalid || mask_tready) && stream_count != 2'd0;
  assign stream_pop = stream_load && stream_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_issued <= 6'd0;
      stream_flight <= 2'd0;
      stream_count <= 2'd0;
      stream_read <= 1'b0;
      stream_write <= 1'b0;
      stream_half <= 1'b0;
      stream_beat <= 6'd0;
      stream_finish <= 1'b0;
      mask_tvalid <= 1'b0;
      mask_tlast <= 1'b0;
    end else begin
      // registered so that mask_tready stays away from the slot state
      stream_finish <= mask_tvalid && mask_tready && mask_tlast;
      if (stream_finish)
        stream_issued <= 6'd0;
      else if (stream_grant)
        stream_issued <= stream_issued + 6'd1;
      stream_flight <= stream_flight + 2'(stream_grant) - 2'(read_stream_2);
      stream_count <= stream_count + 2'(read_stream_2) - 2'(stream_pop);
      if (read_stream_2)
        stream_write <= !stream_write;
      if (stream_pop)
        stream_read <= !stream_read;
      if (stream_load) begin
        stream_half <= !stream_half;
        stream_beat <= stream_beat + 6'd1;
        mask_tlast <= stream_beat == 6'd63;
      end
      if (stream_load)
        mask_tvalid <= 1'b1;
      else if (mask_tready)
        mask_tvalid <= 1'b0;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : stream_entry
    logic        entry_clk;
    logic [63:0] word;

    hoc_clock_gate entry_gate (
      .clk       (clk),
      .enable    (reset || (read_stream_2 && stream_write == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= store_data;

    assign stream_buffer[e] = word;
  end

  // a data enable, not a clock gate: mask_tready must reach no gate enable, because the gates are
  // clocked ahead of the registers and that lead would come out of the port's budget
  always_ff @(posedge clk) begin
    if (reset || stream_load) begin
      mask_tdata <= stream_half ? stream_buffer[stream_read][63:32] : stream_buffer[stream_read][31:0];
      // cleared in reset, where the slot tags are still unknown, so tuser is never X
      mask_tuser <= stream_beat == 6'd0 && !reset ? {slot_tags[stream_slot], 1'b1} : 9'd0;
    end
  end

  // display: tile in progress, prefill of the next one

  logic       current_active;
  logic       current_early;
  logic       start_pending;
  logic       generation;
  logic [1:0] current_slot;
  logic [3:0] current_edges;
  logic [1:0] current_base;
  logic [1:0] next_base;
  logic [6:0] current_row;
  logic [5:0] current_beat;
  logic [4:0] current_loaded;
  logic [4:0] outstanding;

  logic       prefill_valid;
  logic [1:0] prefill_slot;
  logic [3:0] prefill_edges;
  logic [1:0] prefill_rows;
  logic [6:0] prefill_words;

  logic       second_valid;
  logic [1:0] second_slot;
  logic       target_valid;
  logic [1:0] target_slot;
  logic       prefill_restart;
  logic       abort;

  // rows of E are kept as index + 1, 0 (row -1) to 17 (row 16)
  logic [4:0] span_row;
  logic       issue_beat;
  logic       issue_prefill;
  logic       start_now;

  // The queue head's tile starts before the blender pairs it, so that its pairs wait in the
  // blender at the tile boundary. A discard of the head drops it and its pairs.
  assign second_valid = display_valid && order_display + 2'd1 != order_write;
  assign second_slot = order[order_display + 2'd1];
  assign target_valid = start_pending || (current_early ? second_valid : display_valid);
  assign target_slot = start_pending ? current_slot : current_early ? second_slot : display_slot;
  assign prefill_restart = prefill_valid != target_valid || (target_valid && prefill_slot != target_slot);
  assign abort = pair_discard && current_active && current_early;


  assign issue_beat = current_active && span_row + 5'd2 <= current_loaded && outstanding < 5'(CREDITS);
  assign issue_prefill = !issue_beat && prefill_valid && !prefill_restart && prefill_rows == 2'd2 && !prefill_words[6]
                         && (!current_active || (current_row == 7'd127 && 6'(prefill_words) < current_beat));
  assign start_now = (start_pending || (display_valid && !pair_discard)) && !current_active && prefill_valid && !prefill_restart
                     && prefill_words[6];

  // row fetcher
  logic       fetch_busy;
  logic       fetch_prefill;
  logic       fetch_wait;
  logic       fetch_stale;
  logic [1:0] fetch_slot;
  logic [3:0] fetch_edges;
  logic [4:0] fetch_row;
  logic [1:0] fetch_ring;
  logic [1:0] fetch_step;
  logic       fetch_current_job;
  logic       fetch_prefill_job;
  logic       fetch_done;

  assign fetch_current_job = current_active && current_loaded <= 5'd17 && span_row + 5'd3 >= current_loaded;
  assign fetch_prefill_job = prefill_valid && !prefill_restart && prefill_rows != 2'd2 && (!current_active || span_row == 5'd16);

  always_ff @(posedge clk) begin
    if (reset) begin
      current_active <= 1'b0;
      current_early <= 1'b0;
      start_pending <= 1'b0;
      generation <= 1'b0;
      current_slot <= 2'd0;
      current_edges <= 4'd0;
      current_base <= 2'd0;
      next_base <= 2'd0;
      current_row <= 7'd0;
      current_beat <= 6'd0;
      current_loaded <= 5'd0;
      span_row <= 5'd0;
      outstanding <= 5'd0;
      prefill_valid <= 1'b0;
      prefill_slot <= 2'd0;
      prefill_edges <= 4'd0;
      prefill_rows <= 2'd0;
      prefill_words <= 7'd0;
    end else begin
      if (abort)
        outstanding <= 5'd0;
      else
        outstanding <= outstanding + 5'(issue_beat) - 5'(feather_taken);

      if (pair_use && display_valid && !(current_active && current_early) && !start_now) begin
        start_pending <= 1'b1;
        current_slot <= display_slot;
      end
      if (pair_use)
        current_early <= 1'b0;

      if (abort) begin
        current_active <= 1'b0;
        current_early <= 1'b0;
        next_base <= current_base;
        generation <= !generation;
      end else if (start_now) begin
        start_pending <= 1'b0;
        current_early <= !start_pending && !pair_use;
        current_slot <= start_pending ? current_slot : display_slot;
        current_active <= 1'b1;
        current_edges <= prefill_edges;
        current_base <= next_base;
        next_base <= next_base + 2'd2;
        current_row <= 7'd0;
        current_beat <= 6'd0;
        current_loaded <= 5'd2;
        span_row <= 5'd0;
      end else if (issue_beat) begin
        current_beat <= current_beat + 6'd1;
        if (current_beat == 6'd63) begin
          current_row <= current_row + 7'd1;
          // first E row of the next beat, (2 Y + 13) >> 4 as an index + 1
          span_row <= 5'((9'({current_row + 7'd1, 1'b0}) + 9'd13) >> 4);
          if (current_row == 7'd127)
            current_active <= 1'b0;
        end
      end

      if (fetch_done && !fetch_prefill)
        current_loaded <= current_loaded + 5'd1;

      if (prefill_restart || start_now) begin
        prefill_valid <= target_valid && !start_now;
        prefill_slot <= target_slot;
        prefill_edges <= slot_edge_flags[target_slot];
        prefill_rows <= 2'd0;
        prefill_words <= 7'd0;
      end else begin
        if (fetch_done && fetch_prefill && !fetch_stale)
          prefill_rows <= prefill_rows + 2'd1;
        if (issue_prefill)
          prefill_words <= prefill_words + 7'd1;
      end
    end
  end

  assign shown_now = fetch_done && !fetch_prefill && fetch_row == 5'd17;
  assign shown_slot = fetch_slot;

  // which words make up an E row, and where their bytes go
  logic [4:0]        clamped_row;
  logic              step_skip;
  logic              step_last;
  logic [5:0]        step_word;
  logic signed [5:0] step_offset;
  logic signed [5:0] step_low;
  logic signed [5:0] step_high;
  logic [6:0]        ring_index;

  always_comb begin
    clamped_row = fetch_row;
    if (fetch_row == 5'd0 && fetch_edges[2])
      clamped_row = 5'd1;
    if (fetch_row == 5'd17 && fetch_edges[3])
      clamped_row = 5'd16;

    step_skip = 1'b0;
    step_last = fetch_step == 2'd3;
    step_low = -6'sd1;
    step_high = 6'sd16;
    ring_index = 7'd0;
    step_word = 6'd0;
    step_offset = 6'sd0;

    if (clamped_row == 5'd0 || clamped_row == 5'd17) begin
      // a ring row: three words, all 18 columns
      step_last = fetch_step == 2'd2;
      step_word = (clamped_row == 5'd0 ? 6'd32 : 6'd34) + 6'(fetch_step);
      step_offset = $signed({1'b0, fetch_step, 3'b000}) - (clamped_row == 5'd0 ? 6'sd1 : 6'sd3);
    end else begin
      case (fetch_step)
        2'd0: begin
          step_word = 6'({clamped_row - 5'd1, 1'b0});
          step_offset = 6'sd0;
          step_low = 6'sd0;
          step_high = 6'sd7;
        end
        2'd1: begin
          step_word = 6'({clamped_row - 5'd1, 1'b1});
          step_offset = 6'sd8;
          step_low = 6'sd8;
          step_high = 6'sd15;
        end
        2'd2: begin
          ring_index = 7'd35 + 7'(clamped_row);
          step_word = 6'd32 + 6'(ring_index[6:3]);
          step_offset = -6'sd1 - $signed({3'b000, ring_index[2:0]});
          step_low = -6'sd1;
          step_high = -6'sd1;
          step_skip = fetch_edges[0];
        end
        default: begin
          ring_index = 7'd51 + 7'(clamped_row);
          step_word = 6'd32 + 6'(ring_index[6:3]);
          step_offset = 6'sd16 - $signed({3'b000, ring_index[2:0]});
          step_low = 6'sd16;
          step_high = 6'sd16;
          step_skip = fetch_edges[1];
        end
      endcase
    end
  end

  assign fetch_request = fetch_busy && !fetch_wait && !step_skip;
  assign fetch_word_address = slot_base(fetch_slot) + 7'(step_word);
  assign fetch_done = fetch_busy && ((fetch_wait && read_fetch_2) || (!fetch_wait && step_skip)) && step_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_busy <= 1'b0;
      fetch_prefill <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_stale <= 1'b0;
      fetch_slot <= 2'd0;
      fetch_edges <= 4'd0;
      fetch_row <= 5'd0;
      fetch_ring <= 2'd0;
      fetch_step <= 2'd0;
    end else if (!fetch_busy) begin
      fetch_step <= 2'd0;
      fetch_wait <= 1'b0;
      fetch_stale <= 1'b0;
      if (fetch_current_job) begin
        fetch_busy <= 1'b1;
        fetch_prefill <= 1'b0;
        fetch_slot <= current_slot;
        fetch_edges <= current_edges;
        fetch_row <= current_loaded;
        fetch_ring <= current_base + 2'(current_loaded);
      end else if (fetch_prefill_job) begin
        fetch_busy <= 1'b1;
        fetch_prefill <= 1'b1;
        fetch_slot <= prefill_slot;
        fetch_edges <= prefill_edges;
        fetch_row <= 5'(prefill_rows);
        fetch_ring <= next_base + prefill_rows;
      end
    end else begin
      if (fetch_prefill && (prefill_restart || start_now))
        fetch_stale <= 1'b1;
      if (fetch_grant)
        fetch_wait <= 1'b1;
      if ((fetch_wait && read_fetch_2) || (!fetch_wait && step_skip)) begin
        fetch_wait <= 1'b0;
        fetch_step <= fetch_step + 2'd1;
        if (step_last)
          fetch_busy <= 1'b0;
      end
    end
  end

  // ring of four E rows, 18 columns each (column c + 1 holds x = c)
  // The rows are padded with zero to 32 columns, the range of a column index.
  logic [3:0][31:0][7:0] rows;
  logic [63:0] rotated;
  logic        fetch_write;

  assign fetch_write = fetch_busy && fetch_wait && read_fetch_2;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [2:0] source;
      source = 3'(q) - step_offset[2:0];
      rotated[8 * q +: 8] = store_data[8 * source +: 8];
    end
  end

  for (genvar r = 0; r < 4; r++) begin : ring_row
    logic             row_clk;
    logic [17:0][7:0] columns;

    hoc_clock_gate row_gate (
      .clk       (clk),
      .enable    (reset || (fetch_write && fetch_ring == 2'(r))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int c = 0; c < 18; c++) begin
        logic signed [5:0] column;
        logic              take;
        logic [7:0]        value;
        column = 6'(c - 1);
        take = column >= step_low && column <= step_high && column >= step_offset && column <= step_offset + 6'sd7;
        value = rotated[8 * ((c + 7) % 8) +: 8];
        // frame edges replicate the tile's outer column
        if (c == 0) begin
          if (fetch_edges[0]) begin
            take = step_low <= 6'sd0 && step_high >= 6'sd0 && step_offset <= 6'sd0 && step_offset >= -6'sd7;
            value = rotated[7:0];
          end
        end
        if (c == 17) begin
          if (fetch_edges[1]) begin
            take = step_low <= 6'sd15 && step_high >= 6'sd15 && step_offset <= 6'sd15 && step_offset >= 6'sd8;
            value = rotated[63:56];
          end
        end
        if (take)
          columns[c] <= value;
      end
    end

    assign rows[r] = 256'(columns);
  end

  // upsample and feather pipeline
  // Each operation covers pixels 2b and 2b + 1. A display beat computes h of row Y + 2 in lane 0
  // and m of row Y. A prefill word computes h of the next tile's rows -2 to 1 in lanes 0 to 3.

  typedef struct packed {
    logic       prefill;
    logic [5:0] beat;
    logic [1:0] row;
    logic       write;
    logic       last;
    logic       generation;
  } operation_t;

  operation_t issue_operation;
  logic [3:0] issue_fy;
  logic [5:0] issue_word;
  logic [4:0] issue_column;

  always_comb begin
    issue_word = issue_beat ? current_beat : prefill_words[5:0];
    issue_operation.prefill = !issue_beat;
    issue_operation.beat = issue_word;
    issue_fy = issue_beat ? {current_row[2:0], 1'b0} + 4'd13 : 4'd5;
    issue_operation.row = issue_beat ? current_row[1:0] : 2'd0;
    issue_operation.write = !issue_beat || current_row != 7'd127;
    issue_operation.last = issue_beat && current_row == 7'd127 && current_beat == 6'd63;
    issue_operation.generation = generation;
    // first window column, x = (4b - 11) >> 4, plus one
    issue_column = 5'(issue_word[5:2]) + 5'(issue_word[1:0] == 2'd3);
  end

  logic       valid_a;
  logic       valid_b;
  logic       valid_c;
  logic       valid_d;
  logic       valid_e;
  logic       valid_f;
  logic       valid_g;
  operation_t operation_a;
  operation_t operation_b;
  operation_t operation_c;
  operation_t operation_d;
  operation_t operation_e;
  operation_t operation_f;
  operation_t operation_g;
  logic [3:0] fy_a;
  logic [3:0] fy_b;
  logic [3:0] fy_c;
  logic [3:0] fy_d;
  logic [3:0] fy_e;
  logic [4:0] column_a [3];
  logic [1:0] window_ring;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      valid_f <= 1'b0;
      valid_g <= 1'b0;
    end else begin
      valid_a <= issue_beat || issue_prefill;
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      valid_f <= valid_e;
      valid_g <= valid_f;
    end
  end

  always_ff @(posedge clk) begin
    operation_a <= issue_operation;
    operation_b <= operation_a;
    operation_c <= operation_b;
    operation_d <= operation_c;
    operation_e <= operation_d;
    operation_f <= operation_e;
    operation_g <= operation_f;
    fy_a <= issue_fy;
    fy_b <= fy_a;
    fy_c <= fy_b;
    fy_d <= fy_c;
    fy_e <= fy_d;
    window_ring <= issue_beat ? current_base + 2'(span_row) : next_base;
    column_a[0] <= issue_column;
    column_a[1] <= issue_column + 5'd1;
    column_a[2] <= issue_column == 5'd16 ? 5'd17 : issue_column + 5'd2;
  end

  // stage a: window of three columns in two rows
  logic [7:0] window_b [2][3];

  always_ff @(posedge clk) begin
    for (int v = 0; v < 2; v++)
      for (int k = 0; k < 3; k++)
        window_b[v][k] <= rows[window_ring + 2'(v)][column_a[k]];
  end

  // stage b: differences along the row, and the pair of columns and weight for each pixel
  logic [7:0]        base_c [2][6];
  logic signed [8:0] slope_c [2][6];
  logic [3:0]        fx_c [6];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 6; d++) begin
      logic signed [7:0] first;
      logic signed [7:0] position;
      logic              right;
      logic [7:0]        left_value;
      logic [7:0]        right_value;
      first = $signed({4'b0000, operation_b.beat[1:0], 2'b00}) - 8'sd11;
      position = first + 8'sd2 * 8'(d);
      right = (position >>> 4) != (first >>> 4);
      fx_c[d] <= position[3:0];
      for (int v = 0; v < 2; v++) begin
        left_value = right ? window_b[v][1] : window_b[v][0];
        right_value = right ? window_b[v][2] : window_b[v][1];
        base_c[v][d] <= left_value;
        slope_c[v][d] <= $signed({1'b0, right_value}) - $signed({1'b0, left_value});
      end
    end
  end

  // stage c: horizontal interpolation at pixels 2b - 2 to 2b + 3
  logic [11:0] across [2][6];
  logic [11:0] across_d [2][6];

  always_comb begin
    for (int d = 0; d < 6; d++)
      for (int v = 0; v < 2; v++)
        across[v][d] = 12'($signed({2'b00, base_c[v][d], 4'b0000}) + $signed({10'd0, fx_c[d]}) * 14'(slope_c[v][d]));
  end

  always_ff @(posedge clk)
    across_d <= across;

  // stage d: difference between the two rows
  logic [11:0]        top_e [6];
  logic signed [12:0] step_e [6];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 6; d++) begin
      top_e[d] <= across_d[0][d];
      step_e[d] <= $signed({1'b0, across_d[1][d]}) - $signed({1'b0, across_d[0][d]});
    end
  end

  // stage e: vertical interpolation, lane 0 with the row's weight, lanes 1 to 3 for the prefill
  logic [7:0] upsampled [4][6];
  logic [7:0] upsampled_f [4][6];

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [3:0]         fy;
        logic signed [17:0] sum;
        fy = lane == 0 ? fy_e : 4'(5 + 2 * lane);
        sum = $signed({2'b00, top_e[d], 4'b0000}) + $signed({1'b0, fy}) * step_e[d] + 18'sd128;
        upsampled[lane][d] = 8'(sum >>> 8);
      end
    end
  end

  always_ff @(posedge clk)
    upsampled_f <= upsampled;

  // stage f: horizontal feather; the line buffer is read from this stage's registers
  logic [7:0] horizontal [4][2];
  logic [7:0] horizontal_g [4][2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      for (int p = 0; p < 2; p++) begin
        logic [11:0] sum;
        sum = 12'(upsampled_f[lane][p]) + 12'(upsampled_f[lane][p + 4]) + 12'({upsampled_f[lane][p + 1], 2'b00})
              + 12'({upsampled_f[lane][p + 3], 2'b00}) + 12'({upsampled_f[lane][p + 2], 2'b00})
              + 12'({upsampled_f[lane][p + 2], 1'b0}) + 12'd8;
        horizontal[lane][p] = 8'(sum >> 4);
      end
  end

  always_ff @(posedge clk)
    horizontal_g <= horizontal;

  // stage g: vertical feather from the line buffer, and the write of the new rows
  logic [63:0] line_data;
  logic [63:0] line_write_data;
  logic [63:0] line_write_mask;
  logic [7:0]  feathered [2];

  always_comb begin
    line_write_data = 64'd0;
    line_write_mask = 64'd0;
    for (int lane = 0; lane < 4; lane++)
      for (int p = 0; p < 2; p++) begin
        logic [1:0] slot;
        slot = operation_g.prefill ? 2'(lane + 2) : operation_g.row + 2'd2;
        for (int s = 0; s < 4; s++)
          if ((operation_g.prefill || lane == 0) && slot == 2'(s)) begin
            line_write_data[16 * s + 8 * p +: 8] = horizontal_g[lane][p];
            line_write_mask[16 * s + 8 * p +: 8] = 8'hff;
          end
      end

    for (int p = 0; p < 2; p++) begin
      logic [11:0] sum;
      logic [1:0]  slot_above2;
      logic [1:0]  slot_above1;
      logic [1:0]  slot_below1;
      logic [7:0]  above2;
      logic [7:0]  above1;
      logic [7:0]  middle;
      logic [7:0]  below1;
      slot_above2 = operation_g.row + 2'd2;
      slot_above1 = operation_g.row + 2'd3;
      slot_below1 = operation_g.row + 2'd1;
      above2 = line_data[16 * slot_above2 + 8 * p +: 8];
      above1 = line_data[16 * slot_above1 + 8 * p +: 8];
      middle = line_data[16 * operation_g.row + 8 * p +: 8];
      below1 = line_data[16 * slot_below1 + 8 * p +: 8];
      sum = 12'(above2) + 12'(horizontal_g[0][p]) + 12'({above1, 2'b00}) + 12'({below1, 2'b00}) + 12'({middle, 2'b00})
            + 12'({middle, 1'b0}) + 12'd8;
      feathered[p] = 8'(sum >> 4);
    end
  end

  hoc_rf_64x64 line_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (valid_f && !operation_f.prefill),
    .read_address  (operation_f.beat),
    .read_data     (line_data),
    .write_enable  (valid_g && operation_g.write),
    .write_address (operation_g.beat),
    .write_data    (line_write_data),
    .write_mask    (line_write_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      feather_valid <= 1'b0;
      feather_last <= 1'b0;
    end else begin
      feather_valid <= valid_g && !operation_g.prefill && operation_g.generation == generation && !abort;
      feather_last <= operation_g.last;
    end
  end

  always_ff @(posedge clk)
    feather_data <= {feathered[1], feathered[0]};

endmodule
