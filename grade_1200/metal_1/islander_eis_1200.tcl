# ---------------------------------------------------------------------------
# islander_eis_1200.tcl : metal revision 1 of the 1.2 GHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- pass completion flag
# The packer's pass_done flop takes D AND NOT aborting, so that an abort which meets the last
# write response leaves the flag clear behind the closed packer gate. D is the released net and
# keeps its driver, and not aborting is the aborting flop's own QN net, which lies beside the
# packer's flop. NAND2 and then INV give the product.
# For metal revision 1, bit 0 of the revision moves to its high tie cell.
set rewiring {
  {net     metal1_pass_done_inverted}
  {net     metal1_pass_done_next}
  {connect spare_g29_nand2x1/A               u_core.u_output_packer._2167_}
  {connect spare_g29_nand2x1/B               u_core.u_pass_controller._02_}
  {connect spare_g29_nand2x1/Y               metal1_pass_done_inverted}
  {connect spare_g29_invx1/A                 metal1_pass_done_inverted}
  {connect spare_g29_invx1/Y                 metal1_pass_done_next}
  {connect u_core.u_output_packer.pass_done$_SDFF_PP0_/D metal1_pass_done_next}

  {move    u_core.u_config_registers.u_revision_cells.u_bit0_low/L u_core.u_config_registers.u_revision_cells.u_bit0_high/H}
}

# The change stays on M1 to M5, as metal revision 1's does. M6 and up keep the start's wires.
set rewiring_top_layer M5
