# ---------------------------------------------------------------------------
# setup.tcl : reads the kit, the design and its constraints
# ---------------------------------------------------------------------------

foreach settings $::env(FLOW_CONFIG) {
  source $settings
}
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- kit and design
# Stages behind the clock tree time the slow and the fast corner together, and the clock report
# one at a time. The fakeram views exist only at the typical corner, so every corner takes them.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_SLOW_LIBS)] {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $library
  }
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

# Behind the tree, clock gates may be resized or swapped only among SLVT gates of ICGx2 and up.
if {[info exists corners]} {
  set_dont_use [get_lib_cells $clock_gate_dont_use]
}

# ---------------------------------------------------------------- stage output
proc save_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# ---------------------------------------------------------------- scan enable tree
# Case analysis holds scan_en in both modes, so the timer gives its buffer tree no slew, and timing
# repair shrinks its cells freely. Sign-off judges that slew as if the port switched. The tree is
# therefore repaired with the functional mode's case analysis lifted, and the count of slew misses
# so found is returned.
proc repair_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -case_ports
  set misses [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}

# ---------------------------------------------------------------- tool hooks
# A layout tool may add commands of its own at named points of a stage, from FLOW_HOOKS/NAME.tcl.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}
