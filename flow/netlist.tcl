# ---------------------------------------------------------------------------
# netlist.tcl : netlists of the placed design for equivalence
# ---------------------------------------------------------------------------

set stage_input 7_place
source flow/setup.tcl

set block [ord::get_db_block]
write_verilog -remove_cells $tap_cell $flow_dir/7_place.v

# The RTL ties the scan outputs low, so the copy for equivalence goes without them.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $tap_cell $flow_dir/7_place_equiv.v
