# ---------------------------------------------------------------------------
# global_place.tcl : first global placement, ahead of chain stitching
# ---------------------------------------------------------------------------

set stage_input 4_scan
source flow/setup.tcl

global_placement -density $place_density -random_seed $place_seed
save_stage 5_global_place
