module hoc_mask_post (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // slot allocation
  input  logic        slot_req,
  input  logic [7:0]  slot_tag,
  input  logic [3:0]  slot_edges,
  input  logic [3:0]  slot_blend_k,
  output logic        slot_grant,
  output logic [1:0]  slot_id,
  input  logic        slot_cancel,
  input  logic [1:0]  slot_cancel_id,

  // last frame's mask
  input  logic        last_valid,
  input  logic [1:0]  last_slot,
  input  logic [8:0]  last_index,
  input  logic [7:0]  last_value,
  output logic        last_ready,

  // layer-4 logits
  input  logic        logit_valid,
  input  logic [1:0]  logit_slot,
  input  logic [3:0]  logit_x,
  input  logic [3:0]  logit_y,
  input  logic [7:0]  logit_value,
  input  logic        tile_done,

  // mask stream
  output logic [31:0] mask_tdata,
  output logic        mask_tvalid,
  input  logic        mask_tready,
  output logic        mask_tlast,
  output logic [8:0]  mask_tuser,

  // display queue and feathered mask, to the blender
  output logic        queue_valid,
  output logic [7:0]  queue_tag,
  output logic        tile_pending,
  input  logic        pair_use,
  input  logic        pair_discard,
  output logic        feather_valid,
  output logic [15:0] feather_data,
  output logic        feather_last,
  input  logic        feather_taken,

  output logic [15:0] tile_count
);

endmodule
