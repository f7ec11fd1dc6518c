# ---------------------------------------------------------------------------
# idle_power.tcl : power of one activity window at the typical corner
# ---------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library [concat $::env(TYPICAL_LIBS) $::env(MACRO_TYPICAL_LIBS)] {
  read_liberty $library
}
read_def $::env(POWER_DEF)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------- parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
puts "POWER WINDOW $::env(POWER_WINDOW)"
report_power -digits 6
