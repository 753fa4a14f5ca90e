module hoc_feature_mem (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // layer input
  input  logic        read,
  input  logic        read_group,
  input  logic [9:0]  read_address,
  output logic [63:0] activation,

  // layer output, read-modify-write
  input  logic        access,
  input  logic        access_write,
  input  logic        access_group,
  input  logic [9:0]  access_address,
  input  logic [63:0] access_data,
  output logic [63:0] access_read_data,

  // loader, group a
  input  logic        fill_write,
  input  logic [9:0]  fill_address,
  input  logic [63:0] fill_data
);

endmodule
