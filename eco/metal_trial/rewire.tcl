# ---------------------------------------------------------------------------
# rewire.tcl : metal revision 1 of the base block
# ---------------------------------------------------------------------------

# Bit 0 of the metal revision moves from its low tie cell to its high one, and the low cell
# keeps the high cell's unloaded net.
set rewiring {
  {move u_config_registers.u_revision_cells.u_bit0_low/L u_config_registers.u_revision_cells.u_bit0_high/H}
}

# The change stays on M4 and below, so that M5 and up keep the base's wires.
set rewiring_top_layer M4
