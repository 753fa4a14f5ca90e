// Behavioural model of the kit cell of this name, for the project's own simulation and lint of the RTL.
module OR2x2_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);
  assign Y = A | B;
endmodule
