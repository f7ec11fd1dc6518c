# ---------------------------------------------------------------------------
# setup.tcl : layout set-up of the 1.2 GHz grade by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- design
# Prefix of the core's instance names in the flat netlist
set hierarchy_prefix u_core.

# ---------------------------------------------------------------- pins and routing
set pin_layer_across   M4
set pin_layer_down     M5
set signal_layers      M2-M7
set clock_layers       M4-M7

# ---------------------------------------------------------------- scan
set scan_chains        8
set lockup_cell        DLLx1_ASAP7_75t_R
set scan_out_buffer    BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- placement
set place_density      0.60
set place_seed         1

# ---------------------------------------------------------------- repair
# Hold repair after the tree aims at the ECO margin plus the 99th percentile of the placement
# estimate's optimism against the routed extraction (4.9 ps), taken over the endpoints whose
# estimate lies up to 20 ps above the margin. The global route repairs only what its estimate
# sees failing.
set setup_margin       10
set cts_hold_margin    10.3
set route_hold_margin  -0.01

# ---------------------------------------------------------------- routing
set route_adjustment   0.25
set top_routing_layer  M7
set route_iterations   64
set fill_cells         {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
