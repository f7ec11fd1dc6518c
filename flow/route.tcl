# ---------------------------------------------------------------------------
# route.tcl : detailed routes, antenna check and row fill
# ---------------------------------------------------------------------------

set stage_input 9_global_route
set corners {slow fast}
source flow/setup.tcl
source flow/modes.tcl

# ---------------------------------------------------------------- routes
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
detailed_route -output_drc $flow_dir/reports/10_route_drc.rpt -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations

# ---------------------------------------------------------------- antennas
# The kit has no antenna rules, so the check is expected to come out empty.
set antennas [check_antennas]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $flow_dir/reports/10_route_drc.rpt -top_routing_layer $top_routing_layer
}

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement

# The router's patches go with extraction, so the database and the DEF are written first.
save_stage 10_route
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/10_route.spef
