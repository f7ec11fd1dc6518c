# ---------------------------------------------------------------------------
# eco.tcl : repair of the routed design on extracted wires
# ---------------------------------------------------------------------------

set stage_input 10_route
set corners {slow fast}
source flow/setup.tcl
source flow/modes.tcl
read_sdc -mode func constraints/repair.sdc

set scenes {slow fast shift_slow shift_fast}
proc worst_slacks {} {
  global scenes
  set setup [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
  set hold  [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -scene $scene }]]
  list $setup $hold
}

# The route stage's extraction is read, since an extraction here would drop the router's patches.
read_spef $flow_dir/10_route.spef
lassign [worst_slacks] setup hold
unset_case_analysis [get_ports scan_en]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: routed design at setup %.1f ps, hold %.1f ps, %d slew misses with scan_en free" \
  $setup $hold $slew_misses]

# ---------------------------------------------------------------- round
# Only a design that misses setup or slew, or comes within the ECO margin of missing hold, on
# extracted wires is changed. Fill goes first, new and moved cells are placed, the touched nets
# are routed again and the rows are filled anew. The extracted wires are read again after the
# incremental route starts, which would else put estimates in their place.
if {$setup < 0 || $hold < $eco_hold_margin || $slew_misses > 0} {
  remove_fillers
  global_route -start_incremental
  read_spef $flow_dir/10_route.spef
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  set hold_repair_options {}
  run_hook hold_repair
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use [get_lib_cells $hold_delay_cells]
  puts "eco: [repair_scan_enable] slew misses left with scan_en free"
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/reports/11_eco_drc.rpt -top_routing_layer $top_routing_layer \
    -droute_end_iter $route_iterations
  filler_placement $fill_cells
  global_connect
  check_placement
}

# ---------------------------------------------------------------- outputs
# The netlist leaves out taps and fill, which have no function.
save_stage 11_eco
set physical_cells [list $tap_cell]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_dir/11_eco.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $flow_dir/11_eco.spef
read_spef $flow_dir/11_eco.spef
lassign [worst_slacks] setup hold
puts [format "eco: final design at setup %.1f ps, hold %.1f ps" $setup $hold]
