# ---------------------------------------------------------------------------
# stage_report.tcl : timing, cells and area of a stage behind the tree
# ---------------------------------------------------------------------------

set stage_input $::env(REPORT_STAGE)
set corners {slow fast}
source flow/setup.tcl
source flow/modes.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
set stage   $stage_input

# ---------------------------------------------------------------- parasitics
# A detailed route is extracted, a global route is estimated from its guides, a placement from
# its cells.
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $flow_dir/${stage}.spef
  read_spef $flow_dir/${stage}.spef
  set parasitics extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global routes"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics placement
}

# ---------------------------------------------------------------- paths
set scenes {slow fast shift_slow shift_fast}
file delete $reports/${stage}_paths.txt
foreach scene $scenes {
  foreach side {max min} {
    report_checks -path_delay $side -scene $scene -group_path_count 3 -fields {slew capacitance fanout} \
      >> $reports/${stage}_paths.txt
  }
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/${stage}_limits.txt

# ---------------------------------------------------------------- cells
set cells 0
set slvt 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set clock_count 0
set fill_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_count
    }
  }
}

# The scan enable reaches every flop through a tree of buffers.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_fanout [$scan_enable getITermCount]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary "stage $stage, $parasitics"
puts $summary [format "%-24s %8s %10s %8s %10s" "slack (ps)" "setup" "TNS" "hold" "TNS"]
foreach scene $scenes {
  puts $summary [format "%-24s %8.1f %10.1f %8.1f %10.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
foreach {label value} [list \
    "standard cells"          $cells \
    "clock tree cells"        $clock_count \
    "hold buffers"            $hold_count \
    "hold buffer area (%)"    [format %.1f [expr {100.0 * $hold_area / $cell_area}]] \
    "SLVT share (%)"          [format %.1f [expr {100.0 * $slvt / $cells}]] \
    "scan_en port fanout"     $scan_fanout \
    "cell area (um2)"         [format %.1f $cell_area] \
    "tap area (um2)"          [format %.1f $tap_area] \
    "fill area (um2)"         [format %.1f $fill_area] \
    "macro area (um2)"        [format %.1f $macro_area] \
    "utilization (%)"         [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]] {
  puts $summary [format "%-24s %s" $label $value]
}
close $summary
puts [exec cat $reports/${stage}_summary.txt]
