# ---------------------------------------------------------------------------
# islander_eis_l4.tcl : metal revision 1, four lanes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- reset gating (MR-2)
# Each port buffer moves from its ungated net X onto NOR2(INV(X), rst), so the port reads X and not
# rst while the other loads stay on X. The inverted X takes pin B, the faster of the two.
# rst comes from the stage2_n flop's own QN net (net3401), because the branches of its tree near
# the ports (net3392, u_pass_controller._11_) arrive too late for the output budget. That net
# reaching the write ports' gates in groups 32 and 33 has a slew of 0.34 ns there, over the 0.32 ns
# limit, so group 30's spare buffer repeats it for those two.
# rd_axi_rready and rd_axi_arvalid both lie nearest group 30, so rd_axi_arvalid goes on to
# group 29.

# rd_axi_rready has the least slack, and an inverter in front of its gate would miss the output
# budget, so its port gate is built again from its driver's inputs. X is OA21((A1 | A2), B) with
# B, the outstanding count's flag, arriving early and its complement at hand (_05529_). B AND NOT
# rst is NOR2(not B, rst), and OAI21 then INVx2 gives X AND NOT rst beside the released OA21,
# which keeps X's own load. The late input (_3027_) takes A2, the faster pin. The inverter drives
# the port itself, and the output buffer keeps its input on X with its output open, because the
# buffer's delay alone would miss the budget.
set rewiring {
  {net     metal1_rst_east}
  {connect spare_g30_bufx2/A                 net3401}
  {connect spare_g30_bufx2/Y                 metal1_rst_east}

  {net     metal1_rd_axi_rready_outstanding}
  {net     metal1_rd_axi_rready_inverted}
  {connect spare_g30_nor2x1/A                u_core.u_tile_prefetcher._05529_}
  {connect spare_g30_nor2x1/B                net3401}
  {connect spare_g30_nor2x1/Y                metal1_rd_axi_rready_outstanding}
  {connect spare_g30_oai21x1/A1              u_core.u_tile_prefetcher._09766_}
  {connect spare_g30_oai21x1/A2              _3027_}
  {connect spare_g30_oai21x1/B               metal1_rd_axi_rready_outstanding}
  {connect spare_g30_oai21x1/Y               metal1_rd_axi_rready_inverted}
  {connect spare_g30_invx2/A                 metal1_rd_axi_rready_inverted}
  {net     metal1_rd_axi_rready_unused}
  {connect output5077/Y                      metal1_rd_axi_rready_unused}
  {connect spare_g30_invx2/Y                 rd_axi_rready}

  {net     metal1_rd_axi_arvalid_inverted}
  {net     metal1_rd_axi_arvalid_gated}
  {connect spare_g29_invx1/A                 net5076}
  {connect spare_g29_invx1/Y                 metal1_rd_axi_arvalid_inverted}
  {connect spare_g29_nor2x1/B                metal1_rd_axi_arvalid_inverted}
  {connect spare_g29_nor2x1/A                net3401}
  {connect spare_g29_nor2x1/Y                metal1_rd_axi_arvalid_gated}
  {connect output5076/A                      metal1_rd_axi_arvalid_gated}

  {net     metal1_wr_axi_awvalid_inverted}
  {net     metal1_wr_axi_awvalid_gated}
  {connect spare_g32_invx1/A                 net5121}
  {connect spare_g32_invx1/Y                 metal1_wr_axi_awvalid_inverted}
  {connect spare_g32_nor2x1/B                metal1_wr_axi_awvalid_inverted}
  {connect spare_g32_nor2x1/A                metal1_rst_east}
  {connect spare_g32_nor2x1/Y                metal1_wr_axi_awvalid_gated}
  {connect output5129/A                      metal1_wr_axi_awvalid_gated}

  {net     metal1_wr_axi_wvalid_inverted}
  {net     metal1_wr_axi_wvalid_gated}
  {connect spare_g33_invx1/A                 net5260}
  {connect spare_g33_invx1/Y                 metal1_wr_axi_wvalid_inverted}
  {connect spare_g33_nor2x1/B                metal1_wr_axi_wvalid_inverted}
  {connect spare_g33_nor2x1/A                metal1_rst_east}
  {connect spare_g33_nor2x1/Y                metal1_wr_axi_wvalid_gated}
  {connect output5268/A                      metal1_wr_axi_wvalid_gated}

  {move    u_core.u_config_registers.u_revision_cells.u_bit0_low/L u_core.u_config_registers.u_revision_cells.u_bit0_high/H}
}

# The AXI pins are on M5, so the change may reach it. M6 and up keep the base's wires.
set rewiring_top_layer M5
