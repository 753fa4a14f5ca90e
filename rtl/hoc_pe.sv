module hoc_pe (
  input  logic        clk,
  input  logic [17:0] slot_clock,
  input  logic [7:0]  weight_byte,
  input  logic [17:0] next_slot,
  input  logic [7:0]  activation,
  output logic [18:0] sum_vector,
  output logic [18:0] carry_vector
);

  localparam int SLOTS = hoc_pkg::TAPS * hoc_pkg::INPUT_PASSES;
  localparam int WIDTH = 19;

  function automatic logic [WIDTH-1:0] sum3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] carry3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // weight slots on the column's gated clocks
  logic [7:0] weights [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic [7:0] held;

    always_ff @(posedge slot_clock[s]) begin
      held <= weight_byte;
    end

    assign weights[s] = held;
  end

  // tap weight, selected a cycle ahead
  logic [7:0] weight_selected;
  logic [7:0] weight_current;

  always_comb begin
    weight_selected = '0;
    for (int s = 0; s < SLOTS; s++) begin
      weight_selected = weight_selected | (weights[s] & {8{next_slot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    weight_current <= weight_selected;
  end

  // baugh-wooley partial products
  // The correction -2^15 + 2^8 of both inverted edges is folded into row 0 modulo 2^19,
  // so the two vectors always add up to the signed product.
  logic [WIDTH-1:0] rows8 [8];

  for (genvar j = 0; j < 8; j++) begin : product_row
    logic [7:0] bits;

    for (genvar i = 0; i < 8; i++) begin : product_bit
      if ((i == 7) != (j == 7)) begin : inverted
        assign bits[i] = ~(activation[i] & weight_current[j]);
      end else begin : plain
        assign bits[i] = activation[i] & weight_current[j];
      end
    end

    if (j == 0) begin : corrected
      assign rows8[j] = {4'b1111, 6'b000000, 1'b1, bits};
    end else begin : shifted
      assign rows8[j] = WIDTH'(bits) << j;
    end
  end

  // carry-save reduction, 8 rows to 2
  logic [WIDTH-1:0] rows6 [6];
  logic [WIDTH-1:0] rows4 [4];
  logic [WIDTH-1:0] rows3 [3];
  logic [WIDTH-1:0] rows2 [2];

  for (genvar g = 0; g < 2; g++) begin : level1
    assign rows6[2*g] = sum3(rows8[3*g], rows8[3*g+1], rows8[3*g+2]);
    assign rows6[2*g+1] = carry3(rows8[3*g], rows8[3*g+1], rows8[3*g+2]);
  end
  assign rows6[4] = rows8[6];
  assign rows6[5] = rows8[7];

  for (genvar g = 0; g < 2; g++) begin : level2
    assign rows4[2*g] = sum3(rows6[3*g], rows6[3*g+1], rows6[3*g+2]);
    assign rows4[2*g+1] = carry3(rows6[3*g], rows6[3*g+1], rows6[3*g+2]);
  end

  assign rows3[0] = sum3(rows4[0], rows4[1], rows4[2]);
  assign rows3[1] = carry3(rows4[0], rows4[1], rows4[2]);
  assign rows3[2] = rows4[3];

  assign rows2[0] = sum3(rows3[0], rows3[1], rows3[2]);
  assign rows2[1] = carry3(rows3[0], rows3[1], rows3[2]);

  always_ff @(posedge clk) begin
    sum_vector <= rows2[0];
    carry_vector <= rows2[1];
  end

endmodule
