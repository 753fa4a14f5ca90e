// Behavioural model of the kit cell of this name, for the project's own simulation and lint of the RTL.
module TIEHIx1_ASAP7_75t_L (
  output wire H
);
  assign H = 1'b1;
endmodule
