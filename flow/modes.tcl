# ---------------------------------------------------------------------------
# modes.tcl : both modes at both corners behind the clock tree
# ---------------------------------------------------------------------------

# The first named mode takes over the constraints read by setup, so func comes first. Shift mode
# adds the scan paths, which case analysis hides in func, to hold repair.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_SLOW_LIBS)]
