module hoc_array
  import hoc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] activation,
  input  logic [63:0] weight_word,

  // taps
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic [4:0]  tap_slot,

  // loads
  input  logic        load_valid,
  input  logic        load_param,
  input  logic [3:0]  load_column,
  input  logic [4:0]  load_slot,

  // accumulators, one column a cycle
  output logic        result_ready,
  output logic [31:0] result_acc,
  output logic [15:0] result_scale,
  output logic [4:0]  result_shift
);

  // tap control, aligned to the activation two cycles later
  logic [4:0] slot_delayed;
  logic [5:1] first_delayed;
  logic [7:1] last_delayed;

  always_ff @(posedge clk) begin
    slot_delayed <= tap_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_delayed <= '0;
      last_delayed <= '0;
    end else begin
      first_delayed <= {first_delayed[4:1], tap_valid & tap_first};
      last_delayed <= {last_delayed[6:1], tap_valid & tap_last};
    end
  end

  // load control, aligned to the weight word
  logic       load_valid_delayed [2];
  logic       load_param_delayed [2];
  logic [3:0] load_column_delayed [2];
  logic [4:0] load_slot_delayed [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid_delayed[0] <= 1'b0;
      load_valid_delayed[1] <= 1'b0;
    end else begin
      load_valid_delayed[0] <= load_valid;
      load_valid_delayed[1] <= load_valid_delayed[0];
    end
  end

  always_ff @(posedge clk) begin
    load_param_delayed[0] <= load_param;
    load_param_delayed[1] <= load_param_delayed[0];
    load_column_delayed[0] <= load_column;
    load_column_delayed[1] <= load_column_delayed[0];
    load_slot_delayed[0] <= load_slot;
    load_slot_delayed[1] <= load_slot_delayed[0];
  end

  // columns
  logic [52:0] chain [COLUMNS+1];

  assign chain[COLUMNS] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    hoc_column #(
      .INDEX (c)
    ) unit (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .activation  (activation),
      .weight_word (weight_word),
      .tap_slot    (slot_delayed),
      .tap_first   (first_delayed[5]),
      .result_load (last_delayed[7]),
      .load_valid  (load_valid_delayed[1]),
      .load_param  (load_param_delayed[1]),
      .load_column (load_column_delayed[1]),
      .load_slot   (load_slot_delayed[1]),
      .chain_in    (chain[c+1]),
      .chain_out   (chain[c])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_ready <= 1'b0;
    end else begin
      result_ready <= last_delayed[7];
    end
  end

  assign result_acc = chain[0][52:21];
  assign result_scale = chain[0][20:5];
  assign result_shift = chain[0][4:0];

endmodule
