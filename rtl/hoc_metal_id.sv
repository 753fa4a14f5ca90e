// Bits 7:0 of the ID register, the revision field (specification, Revision field). Each bit is a tie-high
// and a tie-low cell placed side by side, and the bit's net joins the one that VALUE names, so that a
// metal edit of a few microns moves it to the other. Both cells of every pair are kept (dont_touch).
module hoc_metal_id #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] id
);

  logic [7:0] high;
  logic [7:0] low;

  (* keep *) TIEHIx1_ASAP7_75t_L bit0_high (.H(high[0]));
  (* keep *) TIELOx1_ASAP7_75t_L bit0_low (.L(low[0]));
  (* keep *) TIEHIx1_ASAP7_75t_L bit1_high (.H(high[1]));
  (* keep *) TIELOx1_ASAP7_75t_L bit1_low (.L(low[1]));
  (* keep *) TIEHIx1_ASAP7_75t_L bit2_high (.H(high[2]));
  (* keep *) TIELOx1_ASAP7_75t_L bit2_low (.L(low[2]));
  (* keep *) TIEHIx1_ASAP7_75t_L bit3_high (.H(high[3]));
  (* keep *) TIELOx1_ASAP7_75t_L bit3_low (.L(low[3]));
  (* keep *) TIEHIx1_ASAP7_75t_L bit4_high (.H(high[4]));
  (* keep *) TIELOx1_ASAP7_75t_L bit4_low (.L(low[4]));
  (* keep *) TIEHIx1_ASAP7_75t_L bit5_high (.H(high[5]));
  (* keep *) TIELOx1_ASAP7_75t_L bit5_low (.L(low[5]));
  (* keep *) TIEHIx1_ASAP7_75t_L bit6_high (.H(high[6]));
  (* keep *) TIELOx1_ASAP7_75t_L bit6_low (.L(low[6]));
  (* keep *) TIEHIx1_ASAP7_75t_L bit7_high (.H(high[7]));
  (* keep *) TIELOx1_ASAP7_75t_L bit7_low (.L(low[7]));

  // the open output of each pair is the one that VALUE does not name
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      id[i] = VALUE[i] ? high[i] : low[i];
      unused[i] = VALUE[i] ? low[i] : high[i];
    end
  end

endmodule
