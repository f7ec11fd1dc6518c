# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis script for Islander-EIS
# ---------------------------------------------------------------------------

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- libraries
# The first library sets the time unit (ps), so the fakeram views in ns come last.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIBS) {*}$::env(MACRO_SLOW_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# ---------------------------------------------------------------- design
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
set_keep_hierarchy {*}$::env(UNITS)

# Registers pair by name with the RTL's, and keep their polarity, so that equivalence and the
# register-level sign-off checks can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells $::env(CLOCK_GATE_CELL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- build
synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(DESIGN).hier.v
write_netlist -flat $out/$::env(DESIGN).v
