module hoc_loader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // isp stream
  input  logic [31:0] isp_tdata,
  input  logic        isp_tvalid,
  output logic        isp_tready,
  input  logic        isp_tlast,
  input  logic [12:0] isp_tuser,

  // settings
  input  logic        enable,
  input  logic [15:0] band_near,
  input  logic [15:0] band_far,
  input  logic [3:0]  depth_shift,
  input  logic [4:0]  channels1,
  input  logic [4:0]  channels2,
  input  logic [4:0]  channels3,
  input  logic [3:0]  blend_k,

  // mask slot
  output logic        slot_req,
  output logic [7:0]  slot_tag,
  output logic [3:0]  slot_edges,
  output logic [3:0]  slot_blend_k,
  input  logic        slot_grant,
  input  logic [1:0]  slot_id,
  output logic        slot_cancel,
  output logic [1:0]  slot_cancel_id,

  // last frame's mask
  output logic        last_valid,
  output logic [1:0]  last_slot,
  output logic [8:0]  last_index,
  output logic [7:0]  last_value,
  input  logic        last_ready,

  // feature group a
  output logic        fill_write,
  output logic [9:0]  fill_address,
  output logic [63:0] fill_data,

  // sequencer
  input  logic        group_a_free,
  output logic        tile_loaded,
  input  logic        tile_start,
  output logic [4:0]  tile_channels1,
  output logic [4:0]  tile_channels2,
  output logic [4:0]  tile_channels3,
  output logic [3:0]  tile_edges,
  output logic [1:0]  tile_slot,
  output logic        loader_busy
);

endmodule
