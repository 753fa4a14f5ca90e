module hoc_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // The macro has no reset, so each port's gate opens on an access alone.
  logic read_clock;
  logic write_clock;

  hoc_clock_gate read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  hoc_clock_gate write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  fakeregfile_64x64 macro (
    .rclk(read_clock),
    .wclk(write_clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
