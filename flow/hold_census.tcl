# ---------------------------------------------------------------------------
# hold_census.tcl : hold buffers and scan hops of a stage
# ---------------------------------------------------------------------------

set stage_input $::env(CENSUS_STAGE)
set corners {slow fast}
source flow/setup.tcl
source flow/modes.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(CENSUS_DIR)

# ---------------------------------------------------------------- parasitics
# A routed stage is read with its own extraction, a placed one with estimates.
if {[file exists $flow_dir/$stage_input.spef]} {
  read_spef $flow_dir/$stage_input.spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- clock branches
set root_gates {}
foreach {unit label} {front "front gate" cache "cache gate" packer "packer gate"} {
  lappend root_gates ${hierarchy_prefix}u_${unit}_gate.u_icg $label
}

proc branch_of {net} {
  global net_branch root_gates
  set name [$net getName]
  if {[info exists net_branch($name)]} {
    return $net_branch($name)
  }
  if {[$net getBTermCount] > 0} {
    set port [[lindex [$net getBTerms] 0] getName]
    return [set net_branch($name) [expr {$port eq "clk" ? "ungated root" : $port}]]
  }
  set driver [[$net getFirstOutput] getInst]
  if {[dict exists $root_gates [$driver getName]]} {
    return [set net_branch($name) [dict get $root_gates [$driver getName]]]
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      return [set net_branch($name) [branch_of $input]]
    }
  }
  error "hold census: [$driver getName] has no clock input"
}

# The clock pin of a register, latch or SRAM, and its branch and leaf net.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc is_hold_buffer {inst} {
  regexp {^hold\d+$} [$inst getName]
}

proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

proc arrival {iterm side} {
  get_property [sta_pin $iterm] arrival_${side}_rise
}

# ---------------------------------------------------------------- hold buffers
# Each buffer is followed through further hold buffers to the first cells that are not hold
# buffers. An inverter that feeds scan inputs alone counts with the scan hop.
proc end_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[[$inst getMaster] isSequential]} {
    return [expr {$pin eq "SI" ? "scan" : ($pin eq "D" ? "data" : "other sequential")}]
  }
  set output [$inst getFirstOutput]
  if {[string match INV* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    set loads [lmap load [[$output getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] > 0 && [llength [lmap load $loads { expr {[[$load getMTerm] getName] eq "SI" ? $load : [continue]} }]] == [llength $loads]} {
      return "scan after inverter"
    }
  }
  return other
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}

set table [open $out/hold_buffers.tsv w]
puts $table [join {buffer cell ends_at end_pin depth start end launch capture slack_ps skew_ps} \t]
foreach inst $buffers {
  set net [[$inst getFirstOutput] getNet]
  set depth 1
  set ends {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
          lappend next [[$load getFirstOutput] getNet]
        } else {
          lappend ends $iterm
        }
      }
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set frontier $next
  }

  # The first end of the highest rank names the buffer's class.
  set kind other
  set end_pin ""
  foreach rank {scan "scan after inverter" data sram "other sequential" other} {
    foreach iterm $ends {
      if {[end_kind $iterm] eq $rank} {
        set kind $rank
        set end_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
    if {$end_pin ne ""} break
  }

  # The worst hold path through the buffer gives its launch and capture branches.
  set path [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/A] -group_path_count 1] 0]
  if {$path eq ""} {
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] $kind $end_pin $depth - - - - - -] \t]
    continue
  }
  set start [[ord::get_db_block] findInst [get_full_name [get_property [get_property $path startpoint] instance]]]
  set finish [[ord::get_db_block] findInst [get_full_name [get_property [get_property $path endpoint] instance]]]
  set launch -
  set capture -
  set skew -
  if {$start ne "NULL" && [clock_iterm $start] ne ""} {
    set launch [branch_of [[clock_iterm $start] getNet]]
  } elseif {$start eq "NULL"} {
    set launch port
  }
  if {$finish ne "NULL" && [clock_iterm $finish] ne ""} {
    set capture [branch_of [[clock_iterm $finish] getNet]]
    if {$start ne "NULL" && [clock_iterm $start] ne ""} {
      set skew [format %.1f [expr {[arrival [clock_iterm $finish] min] - [arrival [clock_iterm $start] min]}]]
    }
  }
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] $kind $end_pin $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $launch $capture [format %.1f [get_property $path slack]] $skew] \t]
}
close $table
puts "hold census: [llength $buffers] hold buffers"

# ---------------------------------------------------------------- scan hops
# Every scan input and lockup latch is traced back through buffers and inverters to the cell
# that launches its bit. The skew is the capture clock arrival less the launch arrival, early
# arrivals (fast corner) and late ones (slow corner).
set table [open $out/scan_hops.tsv w]
puts $table [join {sink pin source hold_buffers other_cells distance_um same_leaf launch capture skew_fast_ps skew_slow_ps slack_ps} \t]
set hops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pin SI
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set pin D
  } else {
    continue
  }
  set sink_iterm [$inst findITerm $pin]
  set net [$sink_iterm getNet]
  set holds 0
  set others 0
  set source ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getBTermCount] > 0} {
      set source "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [[$net getFirstOutput] getInst]
    if {[is_sink $driver]} {
      set source $driver
      break
    }
    set input [single_input $driver]
    if {$input eq ""} {
      error "hold census: scan input of [$inst getName] passes [$driver getName], which has several inputs"
    }
    if {[is_hold_buffer $driver]} {
      incr holds
    } else {
      incr others
    }
    set net [$input getNet]
  }
  if {$source eq ""} {
    error "hold census: no source found for [$inst getName]/$pin"
  }

  set slack [get_property [sta_pin $sink_iterm] slack_min]
  set capture_clock [clock_iterm $inst]
  if {[string match "port *" $source]} {
    puts $table [join [list [$inst getName] $pin [lindex $source 1] $holds $others - - - \
      [branch_of [$capture_clock getNet]] - - [format %.1f $slack]] \t]
    incr hops
    continue
  }
  set launch_clock [clock_iterm $source]
  set same [expr {[$launch_clock getNet] eq [$capture_clock getNet]}]
  set skew_fast [expr {[arrival $capture_clock min] - [arrival $launch_clock min]}]
  set skew_slow [expr {[arrival $capture_clock max] - [arrival $launch_clock max]}]
  puts $table [join [list [$inst getName] $pin [$source getName] $holds $others \
    [format %.2f [distance $source $inst]] $same [branch_of [$launch_clock getNet]] \
    [branch_of [$capture_clock getNet]] [format %.1f $skew_fast] [format %.1f $skew_slow] [format %.1f $slack]] \t]
  incr hops
}
close $table
puts "hold census: $hops scan hops"
