# ---------------------------------------------------------------------------
# select_paths.tcl : bank read to lane operand paths at SS
# ---------------------------------------------------------------------------

set stage_input $::env(SELECT_STAGE)
source flow/setup.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# A routed stage reads its own extraction, a placement is estimated from its cells.
if {[file exists $flow_dir/$stage_input.spef]} {
  set_propagated_clock [all_clocks]
  read_spef $flow_dir/$stage_input.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- paths
# One path for each lane, from the clock pin of any bank to that lane's operand registers.
set banks [get_pins -of_objects [get_cells -filter "ref_name == $bank_master" ${hierarchy_prefix}u_tile_cache.*] \
  -filter "direction == input && name == clk"]
if {[llength $banks] != 16} {
  error "select paths: found [llength $banks] of the 16 bank clock pins"
}

set report [open $::env(SELECT_REPORT) w]
for {set lane 0} {[llength [set operands [get_pins -quiet ${hierarchy_prefix}g_lane\\\[$lane\\\].u_lane.operand*/D]]] > 0} {incr lane} {
  puts $report "lane $lane: [llength $operands] operand bits"
  sta::redirect_string_begin
  report_checks -from $banks -to $operands -path_delay max -fields {fanout capacitance slew} -digits 1
  set paths [sta::redirect_string_end]
  if {![string match "*slack*" $paths]} {
    error "select paths: no path from the banks to lane $lane"
  }
  puts $report $paths
}
close $report
if {$lane == 0} {
  error "select paths: no lane operand registers"
}
puts "select paths: $lane lanes reported in $::env(SELECT_REPORT)"
