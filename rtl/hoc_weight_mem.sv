module hoc_weight_mem (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // weight and parameter loads
  input  logic        read,
  input  logic [9:0]  read_address,
  input  logic        read_high,

  // sigmoid table
  input  logic        table_read,
  input  logic [9:0]  table_address,

  output logic [63:0] weight_word,

  // window transfer
  input  logic        enable,
  input  logic        core_busy,
  input  logic        window_req,
  input  logic        window_write,
  input  logic [9:0]  window_addr,
  input  logic [63:0] window_wdata,
  output logic        window_ack,
  output logic [63:0] window_rdata,
  output logic        window_error
);

endmodule
