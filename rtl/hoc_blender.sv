module hoc_blender (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // status
  input  logic        enable,
  input  logic        core_busy,

  // passthrough
  input  logic [63:0] pass_tdata,
  input  logic        pass_tvalid,
  output logic        pass_tready,
  // tlast is not read on the inputs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pass_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  pass_tuser,

  // virtual content
  input  logic [79:0] virt_tdata,
  input  logic        virt_tvalid,
  output logic        virt_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        virt_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  virt_tuser,

  // composite
  output logic [63:0] comp_tdata,
  output logic        comp_tvalid,
  input  logic        comp_tready,
  output logic        comp_tlast,
  output logic [8:0]  comp_tuser,

  // display queue and feathered mask, from the mask post
  input  logic        queue_valid,
  input  logic [7:0]  queue_tag,
  input  logic        tile_pending,
  output logic        pair_use,
  output logic        pair_discard,
  input  logic        feather_valid,
  input  logic [15:0] feather_data,
  input  logic        feather_last,
  output logic        feather_taken,

  output logic [15:0] mismatch_count
);

  // the mask post sends at most this many pairs ahead
  localparam int DEPTH = 16;

  // input buffers
  logic        pass_pop;
  logic        pass_have;
  logic [63:0] pass_head;
  logic [8:0]  pass_user;
  logic [1:0]  pass_held;
  logic        pass_peek;
  logic [8:0]  pass_peek_user;
  logic        virt_pop;
  logic        virt_have;
  logic [79:0] virt_head;
  logic [8:0]  virt_user;
  logic [1:0]  virt_held;
  logic        virt_peek;
  logic [8:0]  virt_peek_user;

  hoc_stream_buffer #(.WIDTH(64)) pass_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .data       (pass_tdata),
    .user       (pass_tuser),
    .valid      (pass_tvalid),
    .ready      (pass_tready),
    .pop        (pass_pop),
    .head_valid (pass_have),
    .head_data  (pass_head),
    .head_user  (pass_user),
    .held       (pass_held),
    .peek_valid (pass_peek),
    .peek_user  (pass_peek_user)
  );

  hoc_stream_buffer #(.WIDTH(80)) virt_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .data       (virt_tdata),
    .user       (virt_tuser),
    .valid      (virt_tvalid),
    .ready      (virt_tready),
    .pop        (virt_pop),
    .head_valid (virt_have),
    .head_data  (virt_head),
    .head_user  (virt_user),
    .held       (virt_held),
    .peek_valid (virt_peek),
    .peek_user  (virt_peek_user)
  );

  // feathered mask pairs
  logic [DEPTH-1:0][15:0] feather_entries;
  logic [3:0]             feather_read;
  logic [3:0]             feather_write;
  logic [4:0]             feather_level;
  logic                   feather_complete;
  logic                   feather_pop;
  logic [4:0]             level_next;
  logic                   complete_next;

  assign level_next = feather_level + 5'(feather_valid) - 5'(feather_pop);

  for (genvar e = 0; e < DEPTH; e++) begin : feather_entry
    logic        entry_clk;
    logic [15:0] pair;

    hoc_clock_gate entry_gate (
      .clk       (clk),
      .enable    (reset || (feather_valid && feather_write == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      pair <= feather_data;

    assign feather_entries[e] = pair;
  end

  // pairing state
  logic        tile_active;
  logic        tile_zero;
  logic [7:0]  tile_tag;
  logic [12:0] tile_beat;
  logic        pass_skip;
  logic        virt_skip;
  logic        pass_drop;
  logic        virt_drop;
  logic [1:0]  hold;

  logic        advance;
  logic        consume;

  // heads seen by the pairing rule: a taken beat, or one held at the port
  logic        pass_seen;
  logic        virt_seen;
  logic [8:0]  pass_head_user;
  logic [8:0]  virt_head_user;
  logic        pass_discard;
  logic        virt_discard;
  logic        heads_ready;
  logic [7:0]  pixel_tag;
  logic        tags_differ;
  logic        pass_older;
  logic        queue_match;
  logic        queue_older;
  logic        core_waiting;

  logic        enter_paired;
  logic        enter_zero;
  logic        discard_now;
  logic        mismatch_now;
  logic        pass_skip_next;
  logic        virt_skip_next;
  logic        pass_drop_next;
  logic        virt_drop_next;
  logic        tile_end;

  always_comb begin
    pass_seen = pass_have || (pass_peek && !pass_tready);
    virt_seen = virt_have || (virt_peek && !virt_tready);
    pass_head_user = pass_have ? pass_user : pass_peek_user;
    virt_head_user = virt_have ? virt_user : virt_peek_user;
    pass_discard = !tile_active && pass_seen && (!pass_head_user[0] || pass_drop);
    virt_discard = !tile_active && virt_seen && (!virt_head_user[0] || virt_drop);
    heads_ready = !tile_active && pass_seen && virt_seen && !pass_discard && !virt_discard && hold == 2'd0;

    pixel_tag = pass_head_user[8:1];
    tags_differ = pass_head_user[8:1] != virt_head_user[8:1];
    pass_older = 8'(pass_head_user[8:1] - virt_head_user[8:1]) >= 8'd128;
    queue_match = queue_valid && queue_tag == pixel_tag;
    queue_older = queue_valid && 8'(queue_tag - pixel_tag) >= 8'd128;
    core_waiting = enable || core_busy || tile_pending;

    enter_paired = heads_ready && !tags_differ && queue_match;
    discard_now = heads_ready && !tags_differ && !queue_match && queue_older;
    enter_zero = heads_ready && !tags_differ && !queue_match && !queue_older && (queue_valid || !core_waiting);
    mismatch_now = (heads_ready && tags_differ) || discard_now || (enter_zero && queue_valid);

    consume = tile_active && pass_have && virt_have && advance && (tile_zero || feather_level != 5'd0);
    feather_pop = consume && !tile_zero;
    tile_end = consume && tile_beat == 13'd8191;
    pass_pop = consume || (pass_discard && pass_have);
    virt_pop = consume || (virt_discard && virt_have);

    pass_drop_next = pass_drop;
    virt_drop_next = virt_drop;
    if (pass_pop && !tile_active && pass_head_user[0])
      pass_drop_next = 1'b0;
    if (virt_pop && !tile_active && virt_head_user[0])
      virt_drop_next = 1'b0;
    if (heads_ready && tags_differ) begin
      if (pass_older)
        pass_drop_next = 1'b1;
      else
        virt_drop_next = 1'b1;
    end

    // a stream skips, with its tready high, until a start beat to keep reaches its head
    pass_skip_next = pass_skip;
    virt_skip_next = virt_skip;
    if (pass_seen && !tile_active)
      pass_skip_next = pass_discard;
    if (virt_seen && !tile_active)
      virt_skip_next = virt_discard;
    if (heads_ready && tags_differ) begin
      if (pass_older)
        pass_skip_next = 1'b1;
      else
        virt_skip_next = 1'b1;
    end
    if (enter_paired || enter_zero) begin
      pass_skip_next = 1'b0;
      virt_skip_next = 1'b0;
    end

    complete_next = (enter_paired || enter_zero) ? 1'b0 : feather_complete || (feather_valid && feather_last);
  end

  // next tready; within a tile a stream is not taken beyond its partner, its buffer, the tile
  // or the feathered pairs at hand
  logic        active_next;
  logic        zero_next;
  logic [13:0] beat_next;
  logic [2:0]  pass_ahead;
  logic [2:0]  virt_ahead;
  logic [2:0]  most_ahead;
  logic        pairs_ok;
  logic        pass_ready_next;
  logic        virt_ready_next;

  always_comb begin
    active_next = (tile_active && !tile_end) || enter_paired || enter_zero;
    zero_next = tile_active ? tile_zero : enter_zero;
    beat_next = tile_active ? 14'(tile_beat) + 14'(consume) : 14'd0;
    pass_ahead = 3'(pass_held) - 3'(pass_pop) + 3'(pass_tready && pass_tvalid);
    virt_ahead = 3'(virt_held) - 3'(virt_pop) + 3'(virt_tready && virt_tvalid);
    most_ahead = pass_ahead > virt_ahead ? pass_ahead : virt_ahead;
    pairs_ok = zero_next || complete_next || level_next > 5'(most_ahead);

    // the first tready of a tile waits a cycle, to keep the pairing decision off this path
    if (!tile_active || tile_end) begin
      pass_ready_next = pass_skip_next && pass_ahead <= 3'd1;
      virt_ready_next = virt_skip_next && virt_ahead <= 3'd1;
    end else begin
      pass_ready_next = pairs_ok && pass_ahead <= 3'd1 && pass_ahead <= virt_ahead && beat_next + 14'(pass_ahead) < 14'd8192;
      virt_ready_next = pairs_ok && virt_ahead <= 3'd1 && virt_ahead <= pass_ahead && beat_next + 14'(virt_ahead) < 14'd8192;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_tready <= 1'b0;
      virt_tready <= 1'b0;
      tile_active <= 1'b0;
      tile_zero <= 1'b0;
      pass_skip <= 1'b0;
      virt_skip <= 1'b0;
      pass_drop <= 1'b0;
      virt_drop <= 1'b0;
      hold <= 2'd0;
      pair_use <= 1'b0;
      pair_discard <= 1'b0;
      feather_taken <= 1'b0;
      feather_read <= 4'd0;
      feather_write <= 4'd0;
      feather_level <= 5'd0;
      feather_complete <= 1'b0;
    end else begin
      pass_tready <= pass_ready_next;
      virt_tready <= virt_ready_next;
      tile_active <= active_next;
      tile_zero <= zero_next;
      pass_skip <= pass_skip_next;
      virt_skip <= virt_skip_next;
      pass_drop <= pass_drop_next;
      virt_drop <= virt_drop_next;
      // the queue head moves a cycle after the discard reaches the mask post
      if (discard_now)
        hold <= 2'd2;
      else if (hold != 2'd0)
        hold <= hold - 2'd1;
      pair_use <= enter_paired;
      pair_discard <= discard_now;
      feather_taken <= feather_pop;
      // a discarded head's pairs, sent ahead of its pairing, are dropped
      if (pair_discard) begin
        feather_write <= 4'd0;
        feather_read <= 4'd0;
        feather_level <= 5'd0;
        feather_complete <= 1'b0;
      end else begin
        feather_write <= feather_write + 4'(feather_valid);
        feather_read <= feather_read + 4'(feather_pop);
        feather_level <= level_next;
        feather_complete <= complete_next;
      end
    end
  end

  logic tile_clk;
  logic beat_clk;

  hoc_clock_gate tile_gate (
    .clk       (clk),
    .enable    (reset || enter_paired || enter_zero),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  hoc_clock_gate beat_gate (
    .clk       (clk),
    .enable    (reset || enter_paired || enter_zero || consume),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge tile_clk)
    tile_tag <= pixel_tag;

  always_ff @(posedge beat_clk) begin
    if (reset || !tile_active)
      tile_beat <= 13'd0;
    else
      tile_beat <= tile_beat + 13'd1;
  end

  logic count_clk;

  hoc_clock_gate count_gate (
    .clk       (clk),
    .enable    (reset || (mismatch_now && mismatch_count != 16'hffff)),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset)
      mismatch_count <= 16'd0;
    else
      mismatch_count <= mismatch_count + 16'd1;
  end

  // composite pipeline, held while the output skid register is full
  logic pipe_clk;
  logic skid_valid;

  assign advance = !skid_valid;

  hoc_clock_gate pipe_gate (
    .clk       (clk),
    .enable    (reset || advance),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  // stage 1: mask weight g
  logic [15:0] mask_pair;
  logic [8:0]  weight [2];

  always_comb begin
    mask_pair = tile_zero ? 16'd0 : feather_entries[feather_read];
    for (int p = 0; p < 2; p++) begin
      logic [7:0] inverse;
      inverse = ~mask_pair[8 * p +: 8];
      weight[p] = 9'(inverse) + 9'(inverse[7]);
    end
  end

  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic [63:0] pass_1;
  logic [79:0] virt_1;
  logic [8:0]  weight_1 [2];
  logic        first_1;
  logic        last_1;
  logic [7:0]  tag_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else if (advance) begin
      valid_1 <= consume;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge pipe_clk) begin
    pass_1 <= pass_head;
    virt_1 <= virt_head;
    weight_1 <= weight;
    first_1 <= tile_beat == 13'd0;
    last_1 <= tile_beat == 13'd8191;
    tag_1 <= tile_tag;
  end

  // stage 2: virtual colour and alpha times g, in two partial products
  // channel order in a pixel: alpha, blue, green, red
  logic [14:0] virt_low_2 [2][4];
  logic [13:0] virt_high_2 [2][4];
  logic [63:0] pass_2;
  logic        first_2;
  logic        last_2;
  logic [7:0]  tag_2;

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 4; c++) begin
        virt_low_2[p][c] <= 15'(virt_1[40 * p + 10 * c +: 10]) * 15'(weight_1[p][4:0]);
        virt_high_2[p][c] <= 14'(virt_1[40 * p + 10 * c +: 10]) * 14'(weight_1[p][8:5]);
      end
    pass_2 <= pass_1;
    first_2 <= first_1;
    last_2 <= last_1;
    tag_2 <= tag_1;
  end

  // stage 3: scaled virtual content and the passthrough weight t
  logic [9:0]  scaled [2][4];
  logic [9:0]  uncovered [2];
  logic [10:0] through [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 4; c++)
        scaled[p][c] = 10'(({5'd0, virt_high_2[p][c], 5'b00000} + 24'(virt_low_2[p][c]) + 24'd128) >> 8);
      uncovered[p] = ~scaled[p][0];
      through[p] = 11'(uncovered[p]) + 11'(uncovered[p][9]);
    end
  end

  logic [9:0]  scaled_3 [2][3];
  logic [10:0] through_3 [2];
  logic [63:0] pass_3;
  logic        first_3;
  logic        last_3;
  logic [7:0]  tag_3;

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 3; c++)
        scaled_3[p][c] <= scaled[p][c + 1];
      through_3[p] <= through[p];
    end
    pass_3 <= pass_2;
    first_3 <= first_2;
    last_3 <= last_2;
    tag_3 <= tag_2;
  end

  // stage 4: passthrough times t, in two partial products
  // channel order in a pixel: blue, green, red
  logic [15:0] pass_low_4 [2][3];
  logic [14:0] pass_high_4 [2][3];
  logic [9:0]  scaled_4 [2][3];
  logic        first_4;
  logic        last_4;
  logic [7:0]  tag_4;

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++) begin
        pass_low_4[p][c] <= 16'(pass_3[32 * p + 10 * c +: 10]) * 16'(through_3[p][5:0]);
        pass_high_4[p][c] <= 15'(pass_3[32 * p + 10 * c +: 10]) * 15'(through_3[p][10:6]);
      end
    scaled_4 <= scaled_3;
    first_4 <= first_3;
    last_4 <= last_3;
    tag_4 <= tag_3;
  end

  // stage 5: sum and clamp into the output registers
  logic [63:0] result;

  always_comb begin
    result = 64'd0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++) begin
        logic [11:0] total;
        total = 12'(({2'b00, scaled_4[p][c], 10'd0} + {1'b0, pass_high_4[p][c], 6'd0} + 22'(pass_low_4[p][c]) + 22'd512) >> 10);
        result[32 * p + 10 * c +: 10] = total[11:10] != 2'b00 ? 10'd1023 : total[9:0];
      end
  end

  // output register with a skid register behind it
  logic        leave;
  logic        load;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [8:0]  skid_user;
  logic        skid_clk;

  assign leave = valid_4 && advance;
  assign load = !comp_tvalid || comp_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      comp_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load)
        comp_tvalid <= skid_valid || leave;
      if (skid_valid)
        skid_valid <= !load;
      else
        skid_valid <= leave && !load;
    end
  end

  hoc_clock_gate skid_gate (
    .clk       (clk),
    .enable    (reset || leave),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= result;
    skid_last <= last_4;
    skid_user <= first_4 ? {tag_4, 1'b1} : 9'd0;
  end

  // a data enable, not a clock gate, so that comp_tready reaches no gate enable (as in the mask output)
  always_ff @(posedge clk) begin
    if (reset || load) begin
      if (skid_valid) begin
        comp_tdata <= skid_data;
        comp_tlast <= skid_last;
        comp_tuser <= skid_user;
      end else begin
        comp_tdata <= result;
        comp_tlast <= last_4;
        comp_tuser <= first_4 ? {tag_4, 1'b1} : 9'd0;
      end
    end
  end

endmodule
