# ---------------------------------------------------------------------------
# eco.tcl : ECO, spare and revision settings, 1.2 GHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- hold ECO
# The ECO margin is the largest optimism of the flow's extraction against sign-off's near the bar
# (5.4 ps).
set eco_hold_margin    5.4

# Hold repair alone may use the kit's delay cells, which give two to three times a buffer's delay
# for the same area. Placement and timing repair keep them barred with the other fractional drives.
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------- spare cells
# Groups stand on a grid spread evenly over the core, at most spare_pitch apart, and further groups
# fill in where the macros push grid groups aside. No row site then lies farther from a group than
# half a grid cell's diagonal, 24.5 um at 40 um, against the reach of 30 um.
set spare_prefix       spare_
set spare_pitch        40
set spare_reach        30
set spare_area_share   0.02
set spare_tie_cell     TIELOx1_ASAP7_75t_R
set spare_masters      {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R
                         AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
                         HB1xp67_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R}

# ---------------------------------------------------------------- revision cells
# Tie-cell pairs of the metal revision, which the scan stage's sweep of unloaded ties passes over
set revision_cells     u_core.u_config_registers.u_revision_cells.u_bit*
