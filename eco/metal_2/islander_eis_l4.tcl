# ---------------------------------------------------------------------------
# islander_eis_l4.tcl : metal revision 2, four lanes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- pass completion flag
# The packer's pass_done flop takes D AND NOT aborting, so that an abort which meets the last
# write response leaves the flag clear behind the closed packer gate. D is the released net and
# keeps its driver, and not aborting is the aborting flop's own QN net, which lies beside the
# packer's flop. NAND2 and then INV give the product.
# For metal revision 2, bit 0 of the revision goes back to its low tie cell and bit 1 to its high one.
set rewiring {
  {net     metal2_pass_done_inverted}
  {net     metal2_pass_done_next}
  {connect spare_g22_nand2x1/A               u_core.u_output_packer._1813_}
  {connect spare_g22_nand2x1/B               u_core.u_pass_controller._02_}
  {connect spare_g22_nand2x1/Y               metal2_pass_done_inverted}
  {connect spare_g22_invx1/A                 metal2_pass_done_inverted}
  {connect spare_g22_invx1/Y                 metal2_pass_done_next}
  {connect u_core.u_output_packer.pass_done$_SDFF_PP0_/D metal2_pass_done_next}

  {move    u_core.u_config_registers.u_revision_cells.u_bit0_high/H u_core.u_config_registers.u_revision_cells.u_bit0_low/L}
  {move    u_core.u_config_registers.u_revision_cells.u_bit1_low/L u_core.u_config_registers.u_revision_cells.u_bit1_high/H}
}

# The change stays on M1 to M5, as metal revision 1's does. M6 and up keep the start's wires.
set rewiring_top_layer M5
