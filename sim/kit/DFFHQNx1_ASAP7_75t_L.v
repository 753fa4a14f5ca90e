// Behavioural model of the kit cell of this name, for the project's own simulation and lint of the RTL.
module DFFHQNx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire D,
  output reg  QN
);
  always @(posedge CLK) begin
    QN <= ~D;
  end
endmodule
