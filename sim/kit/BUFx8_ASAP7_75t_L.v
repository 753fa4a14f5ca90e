// Behavioural model of the kit cell of this name, for the project's own simulation and lint of the RTL.
module BUFx8_ASAP7_75t_L (
  input  wire A,
  output wire Y
);
  assign Y = A;
endmodule
