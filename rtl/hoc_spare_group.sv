// One group of spare cells for changes made in metal only (specification, Spare cells). Every input is held
// by the group's own tie-low cell and every output is left open, so each cell is marked keep. The flip-flop
// takes clk from the tree and stays off the scan chains.
module hoc_spare_group (
  input  logic clk
);

  logic low;

  /* verilator lint_off PINCONNECTEMPTY */
  (* keep *) TIELOx1_ASAP7_75t_L tie_low (.L(low));

  (* keep *) INVx2_ASAP7_75t_L inv_0 (.A(low), .Y());
  (* keep *) INVx2_ASAP7_75t_L inv_1 (.A(low), .Y());
  (* keep *) BUFx2_ASAP7_75t_L buf_0 (.A(low), .Y());
  // drives 40 um of M4 within the slew limit, for a chain across the die
  (* keep *) BUFx8_ASAP7_75t_L buf_strong (.A(low), .Y());
  (* keep *) NAND2x1_ASAP7_75t_L nand2_0 (.A(low), .B(low), .Y());
  (* keep *) NAND2x1_ASAP7_75t_L nand2_1 (.A(low), .B(low), .Y());
  (* keep *) NOR2x1_ASAP7_75t_L nor2_0 (.A(low), .B(low), .Y());
  (* keep *) NOR2x1_ASAP7_75t_L nor2_1 (.A(low), .B(low), .Y());
  (* keep *) AND2x2_ASAP7_75t_L and2 (.A(low), .B(low), .Y());
  (* keep *) OR2x2_ASAP7_75t_L or2 (.A(low), .B(low), .Y());
  (* keep *) AOI22x1_ASAP7_75t_L aoi22 (.A1(low), .A2(low), .B1(low), .B2(low), .Y());
  (* keep *) OAI22x1_ASAP7_75t_L oai22 (.A1(low), .A2(low), .B1(low), .B2(low), .Y());
  (* keep *) XOR2x1_ASAP7_75t_L xor2 (.A(low), .B(low), .Y());
  (* keep *) DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(low), .QN());
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
