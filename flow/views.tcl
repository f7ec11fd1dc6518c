# ---------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ---------------------------------------------------------------------------

set stage_input $::env(VIEW_STAGE)
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# ---------------------------------------------------------------- parasitics
read_spef $flow_dir/$stage_input.spef

# ---------------------------------------------------------------- timing view
# One corner a session, so that no arc of this view takes another corner's delays. The
# constraints come without the driving cell at the inputs, which the top adds itself.
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
report_checks -path_delay max -format end -group_path_count 3 > $views/checks_$corner.txt
report_checks -path_delay min -format end -group_path_count 3 >> $views/checks_$corner.txt

# ---------------------------------------------------------------- abstract and netlist
# The slow session also writes the corner-free views.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_verilog -remove_cells $tap_cell $views/$::env(DESIGN).v
}
