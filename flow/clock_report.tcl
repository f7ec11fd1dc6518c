# ---------------------------------------------------------------------------
# clock_report.tcl : clock arrival at every sink, one corner
# ---------------------------------------------------------------------------

set stage_input $::env(CLOCK_STAGE)
set corners [list $::env(CLOCK_CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- parasitics
# A routed design is extracted. A placed one takes the tree's own estimate, the clock wires on
# their planned layer.
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $flow_dir/${stage_input}_$::env(CLOCK_CORNER).spef
  read_spef $flow_dir/${stage_input}_$::env(CLOCK_CORNER).spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics estimated
}

# ---------------------------------------------------------------- branches
# A clock net belongs to the root gate or the clock port that it is traced back to, through
# buffers, inverters and fine clock gates.
set root_gates {u_front_gate.u_icg "front gate" u_cache_gate.u_icg "cache gate" u_packer_gate.u_icg "packer gate"}
proc branch_of {net} {
  global branch root_gates
  set name [$net getName]
  if {[info exists branch($name)]} {
    return $branch($name)
  }
  if {[$net getBTermCount] > 0} {
    set port [[lindex [$net getBTerms] 0] getName]
    set branch($name) [expr {$port eq "clk" ? "ungated root" : $port}]
    return $branch($name)
  }
  set driver [[$net getFirstOutput] getInst]
  if {[dict exists $root_gates [$driver getName]]} {
    set branch($name) [dict get $root_gates [$driver getName]]
    return $branch($name)
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      set branch($name) [branch_of $input]
      return $branch($name)
    }
  }
  error "clock report: [$driver getName] has no clock input"
}

# ---------------------------------------------------------------- sinks
# A sink is a macro clock pin, or the clock pin of a register or latch whose outputs carry no clock.
set report [open $::env(CLOCK_TSV) w]
puts $report "# stage $stage_input"
puts $report "# corner $::env(CLOCK_CORNER)"
puts $report "# parasitics $parasitics"
foreach {name label} $root_gates {
  set box [[$block findInst $name] getBBox]
  puts $report [format "# gate %s %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $report "pin\tkind\tbranch\tx_um\ty_um\tearly_ps\tlate_ps"

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} continue
  set clock_pin ""
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[$iterm isOutputSignal]} {
      set drives_clock 1
    } elseif {[$iterm isInputSignal]} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "" || $drives_clock} continue

  set pin [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
  set box [$clock_pin getBBox]
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f\t%.2f" [get_full_name $pin] \
    [expr {[$master isBlock] ? "macro" : "register"}] [branch_of [$clock_pin getNet]] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  incr count
}
close $report
puts "clock report: $count sinks at $::env(CLOCK_CORNER), $parasitics wires, in $::env(CLOCK_TSV)"
