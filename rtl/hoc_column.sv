module hoc_column #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] activation,
  input  logic [63:0] weight_word,

  input  logic [4:0]  tap_slot,
  input  logic        tap_first,
  input  logic        result_load,

  input  logic        load_valid,
  input  logic        load_param,
  input  logic [3:0]  load_column,
  input  logic [4:0]  load_slot,

  input  logic [52:0] chain_in,
  output logic [52:0] chain_out
);

  localparam int SLOTS = hoc_pkg::TAPS * hoc_pkg::INPUT_PASSES;
  localparam int PES = hoc_pkg::ROWS;
  localparam int WIDTH = 19;

  function automatic logic [WIDTH-1:0] sum3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // window and weight copies
  logic [63:0] window;
  logic [63:0] weight_copy;
  logic [SLOTS-1:0] next_slot;

  always_ff @(posedge clk) begin
    window <= activation;
    weight_copy <= weight_word;
  end

  // one-hot tap slot, a cycle ahead of the window
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      next_slot[s] <= tap_slot == 5'(s);
    end
  end

  // load decode
  logic [SLOTS-1:0] slot_write;
  logic             param_write;
  logic             column_match;

  assign column_match = load_valid && load_column == 4'(INDEX);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= '0;
      param_write <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_write[s] <= column_match && !load_param && load_slot == 5'(s);
      end
      param_write <= column_match && load_param;
    end
  end

  logic [SLOTS-1:0] slot_clock;

  for (genvar s = 0; s < SLOTS; s++) begin : slot_gate
    hoc_clock_gate gate (
      .clk       (clk),
      .enable    (reset | slot_write[s]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[s])
    );
  end

  // channel parameters
  logic        param_clock;
  logic [31:0] bias;
  logic [15:0] scale;
  logic [4:0]  shift;

  hoc_clock_gate param_gate (
    .clk       (clk),
    .enable    (reset | param_write),
    .scan_en   (scan_en),
    .gated_clk (param_clock)
  );

  always_ff @(posedge param_clock) begin
    bias <= weight_copy[31:0];
    scale <= weight_copy[47:32];
    shift <= weight_copy[52:48];
  end

  // processing elements
  logic [WIDTH-1:0] rows16 [16];

  for (genvar r = 0; r < PES; r++) begin : pe
    hoc_pe element (
      .clk          (clk),
      .slot_clock   (slot_clock),
      .weight_byte  (weight_copy[8*r +: 8]),
      .next_slot    (next_slot),
      .activation   (window[8*r +: 8]),
      .sum_vector   (rows16[2*r]),
      .carry_vector (rows16[2*r+1])
    );
  end

  // column compression, 16 rows to 2
  logic [WIDTH-1:0] rows11 [11];
  logic [WIDTH-1:0] rows8 [8];
  logic [WIDTH-1:0] rows6 [6];
  logic [WIDTH-1:0] rows4 [4];
  logic [WIDTH-1:0] rows3 [3];
  logic [WIDTH-1:0] rows2 [2];

  for (genvar g = 0; g < 5; g++) begin : level1
    assign rows11[2*g] = sum3(rows16[3*g], rows16[3*g+1], rows16[3*g+2]);
    assign rows11[2*g+1] = carry3(rows16[3*g], rows16[3*g+1], rows16[3*g+2]);
  end
  assign rows11[10] = rows16[15];

  for (genvar g = 0; g < 3; g++) begin : level2
    assign rows8[2*g] = sum3(rows11[3*g], rows11[3*g+1], rows11[3*g+2]);
    assign rows8[2*g+1] = carry3(rows11[3*g], rows11[3*g+1], rows11[3*g+2]);
  end
  assign rows8[6] = rows11[9];
  assign rows8[7] = rows11[10];

  for (genvar g = 0; g < 2; g++) begin : level3
    assign rows6[2*g] = sum3(rows8[3*g], rows8[3*g+1], rows8[3*g+2]);
    assign rows6[2*g+1] = carry3(rows8[3*g], rows8[3*g+1], rows8[3*g+2]);
  end
  assign rows6[4] = rows8[6];
  assign rows6[5] = rows8[7];

  for (genvar g = 0; g < 2; g++) begin : level4
    assign rows4[2*g] = sum3(rows6[3*g], rows6[3*g+1], rows6[3*g+2]);
    assign rows4[2*g+1] = carry3(rows6[3*g], rows6[3*g+1], rows6[3*g+2]);
  end

  assign rows3[0] = sum3(rows4[0], rows4[1], rows4[2]);
  assign rows3[1] = carry3(rows4[0], rows4[1], rows4[2]);
  assign rows3[2] = rows4[3];

  assign rows2[0] = sum3(rows3[0], rows3[1], rows3[2]);
  assign rows2[1] = carry3(rows3[0], rows3[1], rows3[2]);

  logic [WIDTH-1:0] column_sum_vector;
  logic [WIDTH-1:0] column_carry_vector;

  always_ff @(posedge clk) begin
    column_sum_vector <= rows2[0];
    column_carry_vector <= rows2[1];
  end

  // column sum
  // The first-tap flag is held once for each byte of the accumulator, so its select
  // reaches the adder without a buffer tree.
  logic [WIDTH-1:0] column_sum;
  logic [3:0]       first;

  always_ff @(posedge clk) begin
    column_sum <= column_sum_vector + column_carry_vector;
    first <= {4{tap_first}};
  end

  // accumulator
  logic [31:0] acc;
  logic [31:0] acc_start;

  for (genvar b = 0; b < 4; b++) begin : start_byte
    assign acc_start[8*b +: 8] = first[b] ? bias[8*b +: 8] : acc[8*b +: 8];
  end

  always_ff @(posedge clk) begin
    acc <= acc_start + {{(32 - WIDTH){column_sum[WIDTH-1]}}, column_sum};
  end

  // result chain toward column 0
  always_ff @(posedge clk) begin
    chain_out <= result_load ? {acc, scale, shift} : chain_in;
  end

endmodule
