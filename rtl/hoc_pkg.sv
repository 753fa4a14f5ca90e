package hoc_pkg;

`ifndef HOC_COLUMNS
`define HOC_COLUMNS 8
`endif

  // output channels computed in one pass, 3 to 9
  parameter int COLUMNS = `HOC_COLUMNS;

  parameter int ROWS = 8;
  parameter int TAPS = 9;
  parameter int INPUT_PASSES = 2;

endpackage
