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

endmodule
