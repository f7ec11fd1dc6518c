# ---------------------------------------------------------------------------
# config.tcl : layout settings of Islander-EIS by flow stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- design
# Prefix of the core's instance names in the flat netlist
set hierarchy_prefix ""

# ---------------------------------------------------------------- floorplan
set core_utilization   0.52
set core_aspect        1.5
set core_margin        2.16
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

# ---------------------------------------------------------------- pins and routing
set pin_layer_across   M4
set pin_layer_down     M5
set signal_layers      M2-M7
set clock_layers       M4-M7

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

# ---------------------------------------------------------------- scan
set scan_chains        8
set lockup_cell        DLLx1_ASAP7_75t_R
set scan_out_buffer    BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- placement
set place_density      0.60
set place_seed         1

# ---------------------------------------------------------------- clock tree
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_tree_skew    40
set clock_max_insertion 350
set clock_max_skew     80
set clock_ndr_levels   root_only
set trunk_layers       M6-M7
set macro_stand_in     SDFHx1_ASAP7_75t_SL
set clock_gate_dont_use {ICGx1_* ICGx*_ASAP7_75t_L ICGx*_ASAP7_75t_R}
set macro_clock_buffer BUFx6f_ASAP7_75t_SL
set macro_stand_in_reach 4
set ring_delay_buffer  BUFx4_ASAP7_75t_SL
set ring_delay_stages_max 24

# ---------------------------------------------------------------- repair
# Hold repair after the tree aims at the ECO margin plus the 99th percentile of the placement
# estimate's optimism against the routed extraction (4.9 ps), taken over the endpoints whose
# estimate lies up to 20 ps above the margin. The global route repairs only what its estimate
# sees failing. The ECO margin is the largest optimism of the flow's extraction against sign-off's
# near the bar (5.4 ps).
set setup_margin       10
set cts_hold_margin    10.3
set route_hold_margin  -0.01
set eco_hold_margin    5.4

# Hold repair alone may use the kit's delay cells, which give two to three times a buffer's delay
# for the same area. Placement and timing repair keep them barred with the other fractional drives.
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------- routing
set route_adjustment   0.25
set top_routing_layer  M7
set route_iterations   64
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
