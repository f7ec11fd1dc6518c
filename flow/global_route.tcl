# ---------------------------------------------------------------------------
# global_route.tcl : global routes, congestion and repair on their wires
# ---------------------------------------------------------------------------

set stage_input 8_cts
set corners {slow fast}
source flow/setup.tcl
source flow/modes.tcl
read_sdc -mode func constraints/repair.sdc

# ---------------------------------------------------------------- routes
# The route stops here on any overflow, after writing the congestion map.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $flow_dir/reports/9_congestion.rpt -verbose

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
set hold_repair_options {}
run_hook hold_repair
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
puts "global route: [repair_scan_enable] slew misses left on the scan_en tree"
detailed_placement
check_placement

# Repair and legalization moved cells, so their nets are routed again.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 9_global_route
