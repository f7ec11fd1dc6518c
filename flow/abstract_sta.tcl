# ---------------------------------------------------------------------------
# abstract_sta.tcl : the routed block's own port timing, one corner
# ---------------------------------------------------------------------------

set stage_input $::env(ABSTRACT_STAGE)
set corners [list $::env(ABSTRACT_CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl

# ---------------------------------------------------------------- parasitics
read_spef $flow_dir/$stage_input.spef

# ---------------------------------------------------------------- diagnosis
# The view's checks carry the block's derates and its delays carry none. ABSTRACT_DERATES=none
# times the block without them, which tells the two apart when a difference is traced.
if {[info exists ::env(ABSTRACT_DERATES)] && $::env(ABSTRACT_DERATES) eq "none"} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  foreach master [list $bank_master $tag_master] {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late  1.0 [get_lib_cells */$master]
  }
}

# ---------------------------------------------------------------- constraints as timed
write_sdc $::env(ABSTRACT_SDC)

# ---------------------------------------------------------------- header
set report [open $::env(ABSTRACT_REPORT) w]
puts $report "# stage $stage_input"
puts $report "# corner $::env(ABSTRACT_CORNER)"
puts $report "# derates [expr {[info exists ::env(ABSTRACT_DERATES)] ? $::env(ABSTRACT_DERATES) : {sdc}}]"

set clock_ports {}
foreach clock [all_clocks] {
  set source [get_full_name [get_property $clock sources]]
  lappend clock_ports $source
  puts $report [format "# clock %s %.4f %s" [get_name $clock] [get_property $clock period] $source]
}

# ---------------------------------------------------------------- inputs
# The worst path of each path group, from a rising and a falling edge at the pin. Checks that
# share a port share its arrival, so the worst slack of a group is also its worst requirement.
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -${edge}_from $port -path_delay $side \
        -format full_clock_expanded -fields {slew cap} -digits 4 -group_path_count 1}
      puts $report "## input $name $edge $side"
      puts -nonewline $report $text
    }
  }
}

# ---------------------------------------------------------------- outputs
# The worst path gives the clock pin's arrival and slew and the load. The latest and earliest
# arrival at the port come from its properties, since output delays against a reference pin
# bring pessimism removal, and the worst slack need not be the latest arrival.
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -${edge}_to $port -path_delay $side \
        -format full_clock_expanded -fields {slew cap} -digits 4}
      puts $report "## output $name $edge $side"
      puts $report [format "arrival %.4f" [get_property $port arrival_${side}_$edge]]
      puts -nonewline $report $text
    }
  }
}

puts $report "## end"
close $report
puts "abstract: port timing at $::env(ABSTRACT_CORNER) in $::env(ABSTRACT_REPORT)"
