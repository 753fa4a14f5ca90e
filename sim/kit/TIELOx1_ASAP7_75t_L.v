// Behavioural model of the kit cell of this name, for the project's own simulation and lint of the RTL.
module TIELOx1_ASAP7_75t_L (
  output wire L
);
  assign L = 1'b0;
endmodule
