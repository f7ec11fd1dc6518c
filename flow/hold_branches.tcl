# ---------------------------------------------------------------------------
# hold_branches.tcl : worst hold across clock branches, one corner and mode
# ---------------------------------------------------------------------------

set stage_input $::env(HOLD_STAGE)
set corners [list $::env(HOLD_CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# The ECO stage's own extraction is read rather than a new one per corner. The rules hold one model
# for both corners, so a new extraction would give the same wires, and it would have to be written
# into the layout's folder.
read_spef $flow_dir/$stage_input.spef

# ---------------------------------------------------------------- branches
set root_gates {}
foreach {unit label} {front "front gate" cache "cache gate" packer "packer gate"} {
  lappend root_gates ${hierarchy_prefix}u_${unit}_gate.u_icg $label
}
set branches   {"ungated root" "front gate" "cache gate" "packer gate" ring_clk}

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
  error "hold branches: [$driver getName] has no clock input"
}

# ---------------------------------------------------------------- sinks
# Registers, latches and SRAMs, each with its clock pin and branch, by the timer's names, which
# carry no escapes. Clock gates drive a clock and are left out.
foreach branch $branches {
  set registers($branch) {}
  set scan_inputs($branch) {}
}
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
  set cell [get_property $pin instance]
  set name [get_full_name $cell]
  set branch [branch_of [$clock_pin getNet]]
  if {[lsearch -exact $branches $branch] < 0} {
    error "hold branches: $name is clocked from $branch, which is no known branch"
  }
  set sink_branch($name) $branch
  set sink_clock($name) $pin
  if {![$master isBlock]} {
    lappend registers($branch) $cell
  }

  # Scan inputs as the chain stitching made them: SI of every scan flop, D of every lockup latch
  if {[string match SDFH* [$master getName]]} {
    lappend scan_inputs($branch) [get_pins $name/SI]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend scan_inputs($branch) [get_pins $name/D]
  }
}

# The timer's registers must all have a branch, or a path could start or end outside every list.
# Spare flops are tied off and on no clock net, so they start and end no path.
foreach cell [all_registers -cells] {
  if {[string match ${spare_prefix}g* [get_full_name $cell]]} continue
  if {![info exists sink_branch([get_full_name $cell])]} {
    error "hold branches: register [get_full_name $cell] has no clock branch"
  }
}
foreach branch $branches {
  if {[llength $registers($branch)] == 0} {
    error "hold branches: no register on the $branch branch"
  }
  if {[llength $scan_inputs($branch)] == 0} {
    error "hold branches: no scan input on the $branch branch"
  }
}

# ---------------------------------------------------------------- SRAM groups
set groups [list \
  banks            16 [get_cells -filter "ref_name == $bank_master" ${hierarchy_prefix}u_tile_cache.u_bank_r*_c*.u_macro] \
  "output buffers" 2  [get_cells -filter "ref_name == $bank_master" ${hierarchy_prefix}u_output_packer.*] \
  tags             4  [get_cells -filter "ref_name == $tag_master" *]]
foreach {group count cells} $groups {
  if {[llength $cells] != $count} {
    error "hold branches: $group holds [llength $cells] SRAMs, not $count"
  }
}

# ---------------------------------------------------------------- paths
proc worst_hold {from to} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc instance_of {pin} {
  get_full_name [get_property $pin instance]
}

# The active edge at a clock pin is taken as the one that fits the path: at launch the latest edge
# before the start point switches, at capture the edge nearest the required time. Both modes create
# their clocks without a waveform, so a falling edge lies half a period after the rising one.
proc edge_latency {pin clock side reference} {
  set half [expr {[get_property $clock period] / 2.0}]
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {$side eq "min"} {
    set falling [expr {$fall > $rise && $fall <= $reference}]
  } else {
    set falling [expr {abs($fall - $reference) < abs($rise - $reference)}]
  }
  expr {$falling ? $fall - $half : $rise}
}

# A path that is timed for setup but has no hold path between the same cells is held off by a
# hold exception (a false path) in the constraints.
proc untimed {from to} {
  if {[llength [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]] > 0} {
    return "not timed (false path)"
  }
  return "no timed path"
}

set table [open $::env(HOLD_TSV).new w]
proc put_row {fields} {
  puts $::table [join $fields \t]
}

# row(kind, group, direction, scope, launch, capture, from, to): the worst hold path among the
# cells, or why there is none
proc row {kind group direction scope launch capture from to} {
  global sink_branch sink_clock
  set end [worst_hold $from $to]
  if {$end eq ""} {
    put_row [list $kind $group $direction $scope $launch $capture [untimed $from $to] - - - - -]
    return
  }

  set start [instance_of [get_property $end startpoint]]
  set finish [instance_of [get_property $end endpoint]]
  set points [get_property $end points]
  set launch_latency [edge_latency $sink_clock($start) [get_property $end startpoint_clock] min \
    [get_property [lindex $points 0] arrival]]
  set capture_latency [edge_latency [get_property $end endpoint_clock_pin] [get_property $end endpoint_clock] max \
    [get_property $end required]]

  set buffers {}
  foreach point $points {
    if {[regexp {^(hold\d+)/} [get_full_name [get_property $point pin]] -> buffer]} {
      dict set buffers $buffer 1
    }
  }
  put_row [list $kind $group $direction $scope $sink_branch($start) $sink_branch($finish) timed \
    [format %.2f [get_property $end slack]] [format %.2f [expr {$capture_latency - $launch_latency}]] \
    [dict size $buffers] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# ---------------------------------------------------------------- report
puts $table "# stage $stage_input"
puts $table "# corner $::env(HOLD_CORNER)"
puts $table "# mode $::env(HOLD_MODE)"
puts $table "# constraints $sdc_file"
puts $table "# parasitics $flow_dir/$stage_input.spef"
foreach branch $branches {
  puts $table "# branch $branch\t[llength $registers($branch)]"
}
if {$::env(HOLD_MODE) eq "shift"} {
  foreach branch $branches {
    puts $table "# scan $branch\t[llength $scan_inputs($branch)]"
  }
}
foreach {group count cells} $groups {
  set names [lmap cell $cells {get_full_name $cell}]
  puts $table "# group $group\t$count\t[join [lsort -unique [lmap name $names {set sink_branch($name)}]] +]"
}
put_row {table group direction scope launch capture status slack_ps skew_ps hold_buffers startpoint endpoint}

# SRAM groups by the branch of their SRAMs, read paths from the outputs, write paths to the inputs
foreach {group count cells} $groups {
  set own_cells {}
  foreach cell $cells {
    dict lappend own_cells $sink_branch([get_full_name $cell]) $cell
  }
  foreach scope {cross own} {
    foreach direction {read write} {
      foreach {branch sram_cells} $own_cells {
        set others {}
        foreach other $branches {
          if {($scope eq "own") == ($other eq $branch)} {
            lappend others {*}$registers($other)
          }
        }
        set label [expr {$scope eq "own" ? $branch : "not $branch"}]
        if {$direction eq "read"} {
          row sram $group read $scope $branch $label $sram_cells $others
        } else {
          row sram $group write $scope $label $branch $others $sram_cells
        }
      }
    }
  }
}

# Registers and latches by ordered pair of branches
foreach launch $branches {
  foreach capture $branches {
    row pair registers - [expr {$launch eq $capture ? "own" : "cross"}] $launch $capture \
      $registers($launch) $registers($capture)
  }
}

# Scan hops by ordered pair of branches, in shift mode only. Paths end at the scan inputs alone,
# because the scan flop times hold on SI in func mode as well.
if {$::env(HOLD_MODE) eq "shift"} {
  foreach launch $branches {
    foreach capture $branches {
      row scan "scan inputs" - [expr {$launch eq $capture ? "own" : "cross"}] $launch $capture \
        $registers($launch) $scan_inputs($capture)
    }
  }
}

close $table
file rename -force $::env(HOLD_TSV).new $::env(HOLD_TSV)
puts "hold branches: $::env(HOLD_MODE) mode at $::env(HOLD_CORNER), in $::env(HOLD_TSV)"
