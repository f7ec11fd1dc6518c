# ---------------------------------------------------------------------------
# report.tcl : timing, area and utilization of the placed design
# ---------------------------------------------------------------------------

set stage_input 7_place
source flow/setup.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
  > $reports/7_place_setup_paths.txt
report_checks -path_delay max -format end -group_path_count 500 -slack_max 0 \
  > $reports/7_place_setup_endpoints.txt
check_setup -verbose > $reports/7_place_check_setup.txt

# ---------------------------------------------------------------- area
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/7_place_summary.txt w]
foreach {label value} [list \
    "setup WNS (ps)"          [format %.1f [worst_slack -max]] \
    "setup TNS (ps)"          [format %.1f [total_negative_slack -max]] \
    "standard cells"          $cells \
    "scan flops"              $flops \
    "SLVT share (%)"          [format %.1f [expr {100.0 * $slvt / $cells}]] \
    "cell area (um2)"         [format %.1f $cell_area] \
    "tap area (um2)"          [format %.1f $tap_area] \
    "macro area (um2)"        [format %.1f $macro_area] \
    "core (um)"               [format "%.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
    "utilization (%)"         [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]] {
  puts $summary [format "%-24s %s" $label $value]
}
close $summary
puts [exec cat $reports/7_place_summary.txt]
