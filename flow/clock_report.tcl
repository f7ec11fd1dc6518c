# ---------------------------------------------------------------------------
# clock_report.tcl : clock arrival at every sink, one corner and mode
# ---------------------------------------------------------------------------

set stage_input $::env(CLOCK_STAGE)
set corners [list $::env(CLOCK_CORNER)]
set ::clock_tree_built 1

set mode func
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
}
if {$mode eq "shift"} {
  set ::env(MODE_SDC) $::env(SHIFT_SDC)
} elseif {$mode ne "func"} {
  error "clock report: unknown mode $mode"
}
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- parasitics
# A routed design is extracted. A placed one takes the tree's own estimate, the clock wires on
# their planned layer. The extraction reaches the timer only through a SPEF file, so each session
# writes its own beside its table, to keep parallel sessions apart, and drops it once read.
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  set spef [file rootname $::env(CLOCK_TSV)].spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics estimated
}

# ---------------------------------------------------------------- branches
# A clock net belongs to the root gate or the clock port that it is traced back to, through
# buffers, inverters and fine clock gates.
set root_gates {}
foreach {unit label} {front "front gate" cache "cache gate" packer "packer gate"} {
  lappend root_gates ${hierarchy_prefix}u_${unit}_gate.u_icg $label
}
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

# Fanout is the number of input pins on the net that a gate drives.
proc fanout_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    return $loads
  }
  error "clock report: [$inst getName] drives no net"
}

# ---------------------------------------------------------------- header
set report [open $::env(CLOCK_TSV) w]
puts $report "# stage $stage_input"
puts $report "# corner $::env(CLOCK_CORNER)"
puts $report "# mode $mode"
puts $report "# parasitics $parasitics"
foreach clock [all_clocks] {
  puts $report [format "# clock %s %.1f" [get_name $clock] [get_property $clock period]]
}

# ---------------------------------------------------------------- sinks
# A sink is a macro clock pin, or the clock pin of a register or latch whose outputs carry no clock.
# The worst slew of each branch is taken at the same pins.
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
  set sink_branch [branch_of [$clock_pin getNet]]
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f\t%.2f" [get_full_name $pin] \
    [expr {[$master isBlock] ? "macro" : "register"}] $sink_branch \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  incr count

  set slew [get_property $pin slew_max]
  if {![info exists worst_slew($sink_branch)] || $slew > [lindex $worst_slew($sink_branch) 0]} {
    set worst_slew($sink_branch) [list $slew [get_full_name $pin]]
  }
}

# ---------------------------------------------------------------- clock gates
# Every clock gate cell but the three root gates is a fine gate, placed in the branch of its clock
# input. Names lose the escapes of the database, as the pin names do. Locations are lower left
# corners.
puts $report "gate\tkind\tbranch\tmaster\tfanout\tx_um\ty_um"
set gates 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![string match ICG* $cell]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $root_gates $name]} {
    set kind root
    set gate_branch [dict get $root_gates $name]
  } else {
    set kind fine
    set gate_branch [branch_of [[$inst findITerm CLK] getNet]]
  }
  set box [$inst getBBox]
  puts $report [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f" $name $kind $gate_branch $cell [fanout_of $inst] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr gates
}

# ---------------------------------------------------------------- slew
puts $report "branch\tslew_ps\tpin"
foreach name [lsort [array names worst_slew]] {
  puts $report [format "%s\t%.2f\t%s" $name {*}$worst_slew($name)]
}
close $report
puts "clock report: $count sinks and $gates clock gates at $::env(CLOCK_CORNER) in $mode mode, $parasitics wires, in $::env(CLOCK_TSV)"
