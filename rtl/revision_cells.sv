// ===========================================================================
// revision_cells.sv : tie-cell pairs of the metal revision
// ===========================================================================

module revision_cells (
  output logic [3:0] metal_revision
);

  logic [3:0] tie_high;
  logic [3:0] tie_low;

  // One high and one low tie cell per bit. A metal-only change moves a bit's net to the other cell
  // of its pair, so both cells must survive synthesis and layout even while one drives nothing.
  (* keep *) TIEHIx1_ASAP7_75t_R u_bit0_high (.H (tie_high[0]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit0_low (.L (tie_low[0]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_bit1_high (.H (tie_high[1]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit1_low (.L (tie_low[1]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_bit2_high (.H (tie_high[2]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit2_low (.L (tie_low[2]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_bit3_high (.H (tie_high[3]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit3_low (.L (tie_low[3]));

  // metal revision 0
  assign metal_revision[0] = tie_low[0];
  assign metal_revision[1] = tie_low[1];
  assign metal_revision[2] = tie_low[2];
  assign metal_revision[3] = tie_low[3];

endmodule
