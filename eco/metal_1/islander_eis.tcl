# ---------------------------------------------------------------------------
# islander_eis.tcl : metal revision 1 of the base block
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- reset gating (MR-2)
# Each port buffer moves from its ungated net X onto NOR2(INV(X), rst), so the port reads X and not
# rst while the other loads stay on X. The inverted X takes pin B, the faster of the two.
# rst comes from net3293, a branch of the stage2_n flop's QN tree that carries rst itself. The
# branch nearest the write ports (net5837) arrives too late for the output budget.
# rd_axi_rready and wr_axi_awvalid share groups 30 and 31, the two nearest them, so
# rd_axi_arvalid goes on to group 29.

# rd_axi_rready has the least slack, and an inverter in front of its gate would not leave enough,
# so its port gate is built again from its driver's inputs. X is OA21((A1 | A2), B) with B, the
# outstanding count's flag, arriving early and its complement at hand (_05912_). B AND NOT rst is
# NOR2(not B, rst), and OAI21 then INV gives X AND NOT rst beside the released OA21, which keeps
# X's own load.
set rewiring {
  {net     metal1_rd_axi_rready_outstanding}
  {net     metal1_rd_axi_rready_inverted}
  {net     metal1_rd_axi_rready_gated}
  {connect spare_g30_nor2x1/A                u_tile_prefetcher._05912_}
  {connect spare_g30_nor2x1/B                net3293}
  {connect spare_g30_nor2x1/Y                metal1_rd_axi_rready_outstanding}
  {connect spare_g30_oai21x1/A1              _2834_}
  {connect spare_g30_oai21x1/A2              u_tile_prefetcher._09659_}
  {connect spare_g30_oai21x1/B               metal1_rd_axi_rready_outstanding}
  {connect spare_g30_oai21x1/Y               metal1_rd_axi_rready_inverted}
  {connect spare_g30_invx2/A                 metal1_rd_axi_rready_inverted}
  {connect spare_g30_invx2/Y                 metal1_rd_axi_rready_gated}
  {connect output5176/A                      metal1_rd_axi_rready_gated}

  {net     metal1_rd_axi_arvalid_inverted}
  {net     metal1_rd_axi_arvalid_gated}
  {connect spare_g29_invx1/A                 net5175}
  {connect spare_g29_invx1/Y                 metal1_rd_axi_arvalid_inverted}
  {connect spare_g29_nor2x1/B                metal1_rd_axi_arvalid_inverted}
  {connect spare_g29_nor2x1/A                net3293}
  {connect spare_g29_nor2x1/Y                metal1_rd_axi_arvalid_gated}
  {connect output5175/A                      metal1_rd_axi_arvalid_gated}

  {net     metal1_wr_axi_awvalid_inverted}
  {net     metal1_wr_axi_awvalid_gated}
  {connect spare_g31_invx1/A                 net2657}
  {connect spare_g31_invx1/Y                 metal1_wr_axi_awvalid_inverted}
  {connect spare_g31_nor2x1/B                metal1_wr_axi_awvalid_inverted}
  {connect spare_g31_nor2x1/A                net3293}
  {connect spare_g31_nor2x1/Y                metal1_wr_axi_awvalid_gated}
  {connect output5228/A                      metal1_wr_axi_awvalid_gated}

  {net     metal1_wr_axi_wvalid_inverted}
  {net     metal1_wr_axi_wvalid_gated}
  {connect spare_g33_invx1/A                 net5359}
  {connect spare_g33_invx1/Y                 metal1_wr_axi_wvalid_inverted}
  {connect spare_g33_nor2x1/B                metal1_wr_axi_wvalid_inverted}
  {connect spare_g33_nor2x1/A                net3293}
  {connect spare_g33_nor2x1/Y                metal1_wr_axi_wvalid_gated}
  {connect output5367/A                      metal1_wr_axi_wvalid_gated}

  {move    u_config_registers.u_revision_cells.u_bit0_low/L u_config_registers.u_revision_cells.u_bit0_high/H}
}

# The AXI pins are on M5, so the change may reach it. M6 and up keep the base's wires.
set rewiring_top_layer M5
