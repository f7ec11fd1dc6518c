# ---------------------------------------------------------------------------
# setup.tcl : reads the kit, the design and its constraints
# ---------------------------------------------------------------------------

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- kit and design
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
  read_liberty $library
}

if {$stage_input eq "netlist"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} else {
  read_db $flow_dir/$stage_input.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# The messages of the constraints are kept, so that the checks can find names that match nothing.
set sdc_file $::env(FUNC_SDC)
if {[info exists ::env(MODE_SDC)]} {
  set sdc_file $::env(MODE_SDC)
}
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# ---------------------------------------------------------------- stage output
proc save_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}
