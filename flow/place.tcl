# ---------------------------------------------------------------------------
# place.tcl : timing-driven global and detailed placement
# ---------------------------------------------------------------------------

set stage_input 6_spares
source flow/setup.tcl

global_placement -timing_driven -density $place_density -random_seed $place_seed

# scan_en is held by case analysis in this mode, so its tree is built only on request.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
improve_placement
check_placement

save_stage 7_place
