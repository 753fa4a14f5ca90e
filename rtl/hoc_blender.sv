module hoc_blender (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // status
  input  logic        enable,
  input  logic        core_busy,

  // passthrough
  input  logic [63:0] pass_tdata,
  input  logic        pass_tvalid,
  output logic        pass_tready,
  input  logic        pass_tlast,
  input  logic [8:0]  pass_tuser,

  // virtual content
  input  logic [79:0] virt_tdata,
  input  logic        virt_tvalid,
  output logic        virt_tready,
  input  logic        virt_tlast,
  input  logic [8:0]  virt_tuser,

  // composite
  output logic [63:0] comp_tdata,
  output logic        comp_tvalid,
  input  logic        comp_tready,
  output logic        comp_tlast,
  output logic [8:0]  comp_tuser,

  // display queue and feathered mask, from the mask post
  input  logic        queue_valid,
  input  logic [7:0]  queue_tag,
  input  logic        tile_pending,
  output logic        pair_use,
  output logic        pair_discard,
  input  logic        feather_valid,
  input  logic [15:0] feather_data,
  input  logic        feather_last,
  output logic        feather_taken,

  output logic [15:0] mismatch_count
);

endmodule
