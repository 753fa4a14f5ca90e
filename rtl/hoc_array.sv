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

endmodule
