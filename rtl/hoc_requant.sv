module hoc_requant
  import hoc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // accumulators
  input  logic        result_ready,
  input  logic [31:0] result_acc,
  input  logic [15:0] result_scale,
  input  logic [4:0]  result_shift,

  // pixel from sequencer
  input  logic        pixel_valid,
  input  logic [1:0]  pixel_layer,
  input  logic [4:0]  pixel_base,
  input  logic [4:0]  pixel_channels,
  input  logic [8:0]  pixel_address,
  input  logic        pixel_outside,
  input  logic [3:0]  pixel_x,
  input  logic [3:0]  pixel_y,
  input  logic [1:0]  pixel_slot,
  input  logic        pixel_tile_end,
  output logic        requant_idle,

  // layer output
  output logic        access,
  output logic        access_write,
  output logic        access_group,
  output logic [9:0]  access_address,
  output logic [63:0] access_data,
  input  logic [63:0] access_read_data,

  // sigmoid table
  output logic        table_read,
  output logic [9:0]  table_address,
  input  logic [63:0] weight_word,

  // logits
  output logic        logit_valid,
  output logic [1:0]  logit_slot,
  output logic [3:0]  logit_x,
  output logic [3:0]  logit_y,
  output logic [7:0]  logit_value,
  output logic        tile_done
);

  localparam int WIDTH = 48;
  localparam int META = 30;
  localparam int LAST_LAYER_BIT = 29;
  localparam int ZERO_BIT = 28;
  localparam logic [9:0] TABLE_BASE = 10'd715;

  function automatic logic [WIDTH-1:0] sum3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // pixel queue
  logic       queue_write_pointer;
  logic       queue_read_pointer;
  logic [1:0] queue_count;
  logic [1:0] queue_layer [2];
  logic [4:0] queue_base [2];
  logic [4:0] queue_channels [2];
  logic [8:0] queue_address [2];
  logic       queue_outside [2];
  logic [3:0] queue_x [2];
  logic [3:0] queue_y [2];
  logic [1:0] queue_slot [2];
  logic       queue_tile_end [2];

  for (genvar e = 0; e < 2; e++) begin : pixel_entry
    logic       entry_clock;
    logic [1:0] layer;
    logic [4:0] base;
    logic [4:0] channels;
    logic [8:0] address;
    logic       outside;
    logic [3:0] x;
    logic [3:0] y;
    logic [1:0] slot;
    logic       tile_end;

    hoc_clock_gate gate (
      .clk       (clk),
      .enable    (reset | (pixel_valid & queue_write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      layer <= pixel_layer;
      base <= pixel_base;
      channels <= pixel_channels;
      address <= pixel_address;
      outside <= pixel_outside;
      x <= pixel_x;
      y <= pixel_y;
      slot <= pixel_slot;
      tile_end <= pixel_tile_end;
    end

    assign queue_layer[e] = layer;
    assign queue_base[e] = base;
    assign queue_channels[e] = channels;
    assign queue_address[e] = address;
    assign queue_outside[e] = outside;
    assign queue_x[e] = x;
    assign queue_y[e] = y;
    assign queue_slot[e] = slot;
    assign queue_tile_end[e] = tile_end;
  end

  // one column a cycle
  logic       running;
  logic [3:0] run_index;
  logic       element_valid;
  logic [3:0] element_index;
  logic       element_last;
  logic       last_layer;
  logic [4:0] channel;

  assign last_layer = queue_layer[queue_read_pointer] == 2'd3;
  assign element_valid = result_ready || running;
  assign element_index = result_ready ? 4'd0 : run_index;
  assign element_last = last_layer || element_index == 4'(COLUMNS - 1);
  assign channel = queue_base[queue_read_pointer] + 5'(element_index);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      run_index <= '0;
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      running <= element_valid && !element_last;
      run_index <= element_index + 4'd1;
      if (pixel_valid) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (element_valid && element_last) begin
        queue_read_pointer <= !queue_read_pointer;
      end
      queue_count <= queue_count + 2'(pixel_valid) - 2'(element_valid && element_last);
    end
  end

  // element fields
  logic [META-1:0] element_meta;
  logic            element_zero;
  logic            element_flush;
  logic            element_keep;
  logic            element_fill;

  assign element_zero = !last_layer && (queue_outside[queue_read_pointer] || channel >= queue_channels[queue_read_pointer]);
  assign element_flush = !last_layer && (element_last || channel[2:0] == 3'd7);
  assign element_keep = channel < 5'd16;
  assign element_fill = !last_layer && element_last && element_keep;
  assign element_meta = {
    last_layer,
    element_zero,
    element_flush,
    element_keep,
    element_fill,
    channel[2:0],
    channel[3],
    queue_address[queue_read_pointer],
    !queue_layer[queue_read_pointer][0],
    queue_x[queue_read_pointer],
    queue_y[queue_read_pointer],
    queue_slot[queue_read_pointer],
    queue_tile_end[queue_read_pointer]
  };

  // operand capture
  logic [7:0]      stage_valid;
  logic [META-1:0] stage_meta [8];
  logic [4:0]      stage_shift [5];
  logic [31:0]     operand_acc;
  logic [15:0]     operand_scale;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], element_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_meta[0] <= element_meta;
    stage_shift[0] <= result_shift;
    for (int k = 1; k < 8; k++) begin
      stage_meta[k] <= stage_meta[k-1];
    end
    for (int k = 1; k < 5; k++) begin
      stage_shift[k] <= stage_shift[k-1];
    end
    operand_acc <= result_acc;
    operand_scale <= result_scale;
  end

  // partial products, signed accumulator by unsigned scale
  // The inverted sign bits need 2^47 + 2^31 modulo 2^48, which shares row 16 with the rounding bit.
  logic [WIDTH-1:0] rows17 [17];
  logic [WIDTH-1:0] rounding;

  assign rounding = stage_shift[0] == 5'd0 ? '0 : WIDTH'(1) << (stage_shift[0] - 5'd1);

  for (genvar j = 0; j < 16; j++) begin : product_row
    assign rows17[j] = WIDTH'({~(operand_acc[31] & operand_scale[j]), operand_acc[30:0] & {31{operand_scale[j]}}}) << j;
  end

  assign rows17[16] = (WIDTH'(1) << 47) | (WIDTH'(1) << 31) | rounding;

  // reduction, 17 rows to 8
  logic [WIDTH-1:0] rows12 [12];
  logic [WIDTH-1:0] rows8 [8];

  for (genvar g = 0; g < 5; g++) begin : level1
    assign rows12[2*g] = sum3(rows17[3*g], rows17[3*g+1], rows17[3*g+2]);
    assign rows12[2*g+1] = carry3(rows17[3*g], rows17[3*g+1], rows17[3*g+2]);
  end
  assign rows12[10] = rows17[15];
  assign rows12[11] = rows17[16];

  for (genvar g = 0; g < 4; g++) begin : level2
    assign rows8[2*g] = sum3(rows12[3*g], rows12[3*g+1], rows12[3*g+2]);
    assign rows8[2*g+1] = carry3(rows12[3*g], rows12[3*g+1], rows12[3*g+2]);
  end

  logic [WIDTH-1:0] partial [8];

  always_ff @(posedge clk) begin
    partial <= rows8;
  end

  // reduction, 8 rows to 2
  logic [WIDTH-1:0] rows6 [6];
  logic [WIDTH-1:0] rows4 [4];
  logic [WIDTH-1:0] rows3 [3];
  logic [WIDTH-1:0] rows2 [2];

  for (genvar g = 0; g < 2; g++) begin : level3
    assign rows6[2*g] = sum3(partial[3*g], partial[3*g+1], partial[3*g+2]);
    assign rows6[2*g+1] = carry3(partial[3*g], partial[3*g+1], partial[3*g+2]);
  end
  assign rows6[4] = partial[6];
  assign rows6[5] = partial[7];

  for (genvar g = 0; g < 2; g++) begin : level4
    assign rows4[2*g] = sum3(rows6[3*g], rows6[3*g+1], rows6[3*g+2]);
    assign rows4[2*g+1] = carry3(rows6[3*g], rows6[3*g+1], rows6[3*g+2]);
  end

  assign rows3[0] = sum3(rows4[0], rows4[1], rows4[2]);
  assign rows3[1] = carry3(rows4[0], rows4[1], rows4[2]);
  assign rows3[2] = rows4[3];

  assign rows2[0] = sum3(rows3[0], rows3[1], rows3[2]);
  assign rows2[1] = carry3(rows3[0], rows3[1], rows3[2]);

  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:0] product_carry;

  always_ff @(posedge clk) begin
    product_sum <= rows2[0];
    product_carry <= rows2[1];
  end

  // final add, split in two halves
  logic [23:0] low_half;
  logic        low_carry;
  logic [23:0] high_sum;
  logic [23:0] high_carry;
  logic [WIDTH-1:0] rounded;

  always_ff @(posedge clk) begin
    {low_carry, low_half} <= {1'b0, product_sum[23:0]} + {1'b0, product_carry[23:0]};
    high_sum <= product_sum[47:24];
    high_carry <= product_carry[47:24];
  end

  always_ff @(posedge clk) begin
    rounded <= {high_sum + high_carry + 24'(low_carry), low_half};
  end

  // rounding shift, by eights and then by ones
  // Each third of the word has its own copy of the shift count, to keep its fan-out low.
  logic [1:0]       coarse_count [3];
  logic [2:0]       fine_count [3];
  logic [WIDTH-1:0] coarse;
  logic [WIDTH-1:0] shifted;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      coarse_count[k] <= stage_shift[3][4:3];
      fine_count[k] <= stage_shift[4][2:0];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : shift_slice
    always_ff @(posedge clk) begin
      coarse[16*k +: 16] <= 16'(WIDTH'($signed(rounded) >>> {coarse_count[k], 3'd0}) >> (16 * k));
      shifted[16*k +: 16] <= 16'(WIDTH'($signed(coarse) >>> fine_count[k]) >> (16 * k));
    end
  end

  // saturation, relu and zeroing
  logic        result_last_layer;
  logic        result_flush;
  logic        result_keep;
  logic        result_fill;
  logic [2:0]  result_byte;
  logic [9:0]  result_address;
  logic        result_group;
  logic [3:0]  result_x;
  logic [3:0]  result_y;
  logic [1:0]  result_slot;
  logic        result_tile_end;
  logic        fits;
  logic [7:0]  saturated;
  logic [7:0]  value;

  assign fits = &shifted[47:7] || !(|shifted[47:7]);
  assign saturated = fits ? shifted[7:0] : (shifted[47] ? 8'h80 : 8'h7f);

  always_ff @(posedge clk) begin
    if (stage_meta[6][ZERO_BIT] || (!stage_meta[6][LAST_LAYER_BIT] && saturated[7])) begin
      value <= '0;
    end else begin
      value <= saturated;
    end
  end

  assign result_last_layer = stage_meta[7][LAST_LAYER_BIT];
  assign {
    result_flush,
    result_keep,
    result_fill,
    result_byte,
    result_address,
    result_group,
    result_x,
    result_y,
    result_slot,
    result_tile_end
  } = stage_meta[7][ZERO_BIT-1:0];

  // sigmoid lookup
  logic [5:0] table_entry;
  logic [2:0] lookup_byte [3];
  logic [3:0] lookup_x [3];
  logic [3:0] lookup_y [3];
  logic [1:0] lookup_slot [3];
  logic       lookup_tile_end [3];
  logic [2:0] lookup_valid;

  assign table_entry = {~value[7], value[6:2]};

  always_ff @(posedge clk) begin
    table_address <= TABLE_BASE + 10'(table_entry[5:3]);
    lookup_byte[0] <= table_entry[2:0];
    lookup_x[0] <= result_x;
    lookup_y[0] <= result_y;
    lookup_slot[0] <= result_slot;
    lookup_tile_end[0] <= result_tile_end;
    for (int k = 1; k < 3; k++) begin
      lookup_byte[k] <= lookup_byte[k-1];
      lookup_x[k] <= lookup_x[k-1];
      lookup_y[k] <= lookup_y[k-1];
      lookup_slot[k] <= lookup_slot[k-1];
      lookup_tile_end[k] <= lookup_tile_end[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= {lookup_valid[1:0], stage_valid[7] && result_last_layer};
    end
  end

  assign table_read = lookup_valid[0];

  // logit output
  logic logit_clock;
  logic logit_tile_end;

  hoc_clock_gate logit_gate (
    .clk       (clk),
    .enable    (reset | lookup_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (logit_clock)
  );

  always_ff @(posedge logit_clock) begin
    logit_value <= weight_word[8*lookup_byte[2] +: 8];
    logit_x <= lookup_x[2];
    logit_y <= lookup_y[2];
    logit_slot <= lookup_slot[2];
    logit_tile_end <= lookup_tile_end[2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      logit_valid <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      logit_valid <= lookup_valid[2];
      tile_done <= logit_valid && logit_tile_end;
    end
  end

  // word assembly
  logic        assemble;
  logic        assembly_clock;
  logic [63:0] assembly_data;
  logic [7:0]  assembly_mask;
  logic [63:0] assembled_data;
  logic [7:0]  assembled_mask;

  assign assemble = stage_valid[7] && !result_last_layer;

  // With COLUMNS other than 8 a layer's last pass can end inside a word. The bytes above its
  // last channel are written as zero, because the next layer reads the whole word.
  // The byte is placed by comparing a constant index, not by a variable part-select. Yosys
  // writes the latter out as a part-select with a negative base, which Verilator misreads.
  always_comb begin
    assembled_data = assembly_data;
    assembled_mask = assembly_mask | (result_keep ? 8'd1 << result_byte : 8'd0);
    for (int b = 0; b < 8; b++) begin
      if (3'(b) == result_byte) begin
        assembled_data[8*b +: 8] = value;
      end
      if (result_fill && 3'(b) > result_byte) begin
        assembled_data[8*b +: 8] = 8'd0;
        assembled_mask[b] = 1'b1;
      end
    end
  end

  hoc_clock_gate assembly_gate (
    .clk       (clk),
    .enable    (reset | assemble),
    .scan_en   (scan_en),
    .gated_clk (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    assembly_data <= assembled_data;
    if (reset || result_flush) begin
      assembly_mask <= '0;
    end else begin
      assembly_mask <= assembled_mask;
    end
  end

  // word queue
  // A word whose byte 0 is written here is new to this pass, so only a word continued
  // from an earlier pass is read and merged.
  logic        word_push;
  logic        word_pop;
  logic        word_write_pointer;
  logic        word_read_pointer;
  logic [1:0]  word_count;
  logic [9:0]  word_address [2];
  logic        word_group [2];
  logic [63:0] word_data [2];
  logic [7:0]  word_mask [2];

  assign word_push = assemble && result_flush && assembled_mask != 8'd0;

  for (genvar e = 0; e < 2; e++) begin : word_entry
    logic        entry_clock;
    logic [9:0]  address;
    logic        group;
    logic [63:0] data;
    logic [7:0]  mask;

    hoc_clock_gate gate (
      .clk       (clk),
      .enable    (reset | (word_push & word_write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= result_address;
      group <= result_group;
      data <= assembled_data;
      mask <= assembled_mask;
    end

    assign word_address[e] = address;
    assign word_group[e] = group;
    assign word_data[e] = data;
    assign word_mask[e] = mask;
  end

  // writer
  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_READ,
    WRITER_WAIT,
    WRITER_MERGE
  } writer_state_t;

  writer_state_t writer_state;
  logic [63:0]   head_data;
  logic [7:0]    head_mask;
  logic          head_merge;
  logic [63:0]   merged;

  assign head_data = word_data[word_read_pointer];
  assign head_mask = word_mask[word_read_pointer];
  assign head_merge = !head_mask[0];

  for (genvar b = 0; b < 8; b++) begin : merge_byte
    assign merged[8*b +: 8] = head_mask[b] ? head_data[8*b +: 8] : access_read_data[8*b +: 8];
  end

  assign word_pop = (writer_state == WRITER_IDLE && word_count != 2'd0 && !head_merge) || writer_state == WRITER_MERGE;

  always_ff @(posedge clk) begin
    access_address <= word_address[word_read_pointer];
    access_group <= word_group[word_read_pointer];
    access_data <= writer_state == WRITER_MERGE ? merged : head_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_state <= WRITER_IDLE;
      access <= 1'b0;
      access_write <= 1'b0;
      word_write_pointer <= 1'b0;
      word_read_pointer <= 1'b0;
      word_count <= '0;
    end else begin
      access <= 1'b0;
      access_write <= 1'b0;
      case (writer_state)
        WRITER_IDLE: begin
          if (word_count != 2'd0) begin
            access <= 1'b1;
            access_write <= !head_merge;
            if (head_merge) begin
              writer_state <= WRITER_READ;
            end
          end
        end
        WRITER_READ: begin
          writer_state <= WRITER_WAIT;
        end
        WRITER_WAIT: begin
          writer_state <= WRITER_MERGE;
        end
        default: begin
          access <= 1'b1;
          access_write <= 1'b1;
          writer_state <= WRITER_IDLE;
        end
      endcase
      if (word_push) begin
        word_write_pointer <= !word_write_pointer;
      end
      if (word_pop) begin
        word_read_pointer <= !word_read_pointer;
      end
      word_count <= word_count + 2'(word_push) - 2'(word_pop);
    end
  end

  // idle when nothing is queued or in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      requant_idle <= 1'b0;
    end else begin
      requant_idle <= queue_count == 2'd0 && !running && !result_ready && stage_valid == '0
                      && lookup_valid == '0 && !logit_valid && !tile_done && word_count == 2'd0
                      && writer_state == WRITER_IDLE && !access;
    end
  end

endmodule
