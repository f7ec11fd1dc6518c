# ---------------------------------------------------------------------------
# clock.tcl : clock tree settings of the 1.2 GHz grade
# ---------------------------------------------------------------------------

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
