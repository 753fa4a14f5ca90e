module hoc_sequencer
  import hoc_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  // loader
  input  logic       tile_loaded,
  output logic       tile_start,
  input  logic [4:0] tile_channels1,
  input  logic [4:0] tile_channels2,
  input  logic [4:0] tile_channels3,
  input  logic [3:0] tile_edges,
  input  logic [1:0] tile_slot,
  output logic       group_a_free,
  input  logic       loader_busy,
  output logic       core_busy,

  // feature read
  output logic       feature_read,
  output logic       feature_read_group,
  output logic [9:0] feature_read_address,

  // weight read
  output logic       weight_read,
  output logic [9:0] weight_read_address,
  output logic       weight_read_high,

  // array taps
  output logic       tap_valid,
  output logic       tap_first,
  output logic       tap_last,
  output logic [4:0] tap_slot,

  // array loads
  output logic       load_valid,
  output logic       load_param,
  output logic [3:0] load_column,
  output logic [4:0] load_slot,

  // pixel to requantizer
  output logic       pixel_valid,
  output logic [1:0] pixel_layer,
  output logic [4:0] pixel_base,
  output logic [4:0] pixel_channels,
  output logic [8:0] pixel_address,
  output logic       pixel_outside,
  output logic [3:0] pixel_x,
  output logic [3:0] pixel_y,
  output logic [1:0] pixel_slot,
  output logic       pixel_tile_end,
  input  logic       requant_idle,
  input  logic       tile_done
);

endmodule
