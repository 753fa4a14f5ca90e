module hoc_duty_probe #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic enable,
  input logic rst_n
);

  longint enabled_edges = 0;
  longint reset_enabled_edges = 0;
  longint clock_edges = 0;
  longint total_edges = 0;

  // enable is read before the edge's own updates, as the macro and a latch-based gate see it
  always @(posedge clk) begin
    total_edges <= total_edges + 1;
    if (rst_n) clock_edges <= clock_edges + 1;
    if (enable === 1'b1) begin
      if (rst_n) enabled_edges <= enabled_edges + 1;
      else reset_enabled_edges <= reset_enabled_edges + 1;
    end
  end

  // the path of the wrapper, without this probe's own name
  string path;
  int cut;

  final begin
    path = $sformatf("%m");
    cut = path.len();
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        cut = i;
        break;
      end
    end
    $display("DUTY %s %s %0d %0d %0d %0d", path.substr(0, cut - 1), PIN, enabled_edges, clock_edges,
             total_edges, reset_enabled_edges);
  end

endmodule

bind hoc_sram_256x64 hoc_duty_probe #(.PIN("clk")) duty_clk (
  .clk(clk), .enable(chip_enable), .rst_n(hoc_tb.dut.rst_n)
);

bind hoc_rf_64x64 hoc_duty_probe #(.PIN("rclk")) duty_rclk (
  .clk(clk), .enable(read_enable), .rst_n(hoc_tb.dut.rst_n)
);

bind hoc_rf_64x64 hoc_duty_probe #(.PIN("wclk")) duty_wclk (
  .clk(clk), .enable(write_enable), .rst_n(hoc_tb.dut.rst_n)
);
