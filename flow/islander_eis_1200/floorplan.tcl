# ---------------------------------------------------------------------------
# floorplan.tcl : floorplan, macro and grid settings, 1.2 GHz grade
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- floorplan
set core_utilization   0.52
set core_aspect        1.5
set core_margin        2.16
# Outline of release 1.3 (255.15 x 171.45 um), which the SoC's slot keeps
set core_rows          619
set core_sites         4645
set row_height         0.27
set site_width         0.054
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ---------------------------------------------------------------- macros
set bank_master        fakeram_256x64
set tag_master         fakeram7_64x21
set macro_halo         2.0
set bank_channel       12.0
set strip_gap          8.0
set tag_spacing        8.0
set channel_density    30

# ---------------------------------------------------------------- pins
# Pins, layers and order of release 1.3
set pin_reference      views/release_1_3/islander_eis.lef

# ---------------------------------------------------------------- power grid
set rail_width         0.018
set strap_m5_width     0.12
set strap_m5_pitch     5.4
set strap_m6_width     0.288
set strap_m6_pitch     5.4
set strap_m7_width     0.544
set strap_m7_pitch     5.4
set macro_strap_pitch  2.16
set v6_cut_pitch       0.078
