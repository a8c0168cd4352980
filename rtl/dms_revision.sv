// Revision cells of ID's revision byte

module dms_revision (
  output logic [7:0] revision
);

  // Tie cell pairs for revision 0x03, placed side by side
  // Each bit's net is taken from the cell of its pair that gives the present revision, so that a later
  // change in metal alone can set another revision by moving the net to the other cell. Synthesis keeps
  // these cells (set_dont_touch), so the value is not folded into the read multiplexer, and the unused cell
  // of each pair stays in the layout with its output open.
  sg13g2_tielo u_bit0_lo (.L_LO());
  sg13g2_tiehi u_bit0_hi (.L_HI(revision[0]));
  sg13g2_tiehi u_bit1_hi (.L_HI(revision[1]));
  sg13g2_tielo u_bit1_lo (.L_LO());
  sg13g2_tielo u_bit2_lo (.L_LO(revision[2]));
  sg13g2_tiehi u_bit2_hi (.L_HI());
  sg13g2_tielo u_bit3_lo (.L_LO(revision[3]));
  sg13g2_tiehi u_bit3_hi (.L_HI());
  sg13g2_tielo u_bit4_lo (.L_LO(revision[4]));
  sg13g2_tiehi u_bit4_hi (.L_HI());
  sg13g2_tielo u_bit5_lo (.L_LO(revision[5]));
  sg13g2_tiehi u_bit5_hi (.L_HI());
  sg13g2_tielo u_bit6_lo (.L_LO(revision[6]));
  sg13g2_tiehi u_bit6_hi (.L_HI());
  sg13g2_tielo u_bit7_lo (.L_LO(revision[7]));
  sg13g2_tiehi u_bit7_hi (.L_HI());

endmodule
