# ---------------------------------------------------------------------------
# scan_stitch.tcl : stitches the scan flops into chains by location
# ---------------------------------------------------------------------------

set stage_input 5_global_place
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- tracing
# The port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The cells that read a net, and the cells that drive the inputs of a cell.
proc readers {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getBTermCount] > 0} {
      lappend found PORT
    } elseif {[$net getFirstOutput] ne "NULL"} {
      lappend found [[$net getFirstOutput] getInst]
    }
  }
  return $found
}

# The flop that a flop's output reaches alone, through a few single-reader gates (an inverter, or
# the reset gate of a synchronizer), at its data pin and on the same clock.
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [readers $net]
    if {[llength $loads] != 1 || [$net getBTermCount] > 0} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[info exists ::domain($next)]} {
      if {[[$load getMTerm] getName] ne "D" || $::domain($next) ne $::domain($flop)} {
        return ""
      }
      return $next
    }
    set output [$next getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# A flop is the first stage of a synchronizer when its data come straight from a port, or within a
# few gates from a flop of the other clock, and its output goes to one flop of its own clock alone.
proc first_stage {flop} {
  if {[second_stage $flop] eq ""} {
    return 0
  }
  set cone [drivers $flop]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $cone {
      if {$inst eq "PORT"} {
        if {$depth == 0} {
          return 1
        }
        continue
      }
      if {[info exists ::domain($inst)]} {
        if {$::domain($inst) ne $::domain($flop)} {
          return 1
        }
        continue
      }
      lappend next {*}[drivers $inst]
    }
    set cone [lsort -unique $next]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

# ---------------------------------------------------------------- flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  set domain($inst) $port
  lappend flops $inst
}

# ---------------------------------------------------------------- units
# A synchronizer's first stage may feed its second stage and nothing else, so the two go into a
# chain as one unit, first stage ahead, and no chain can end on a first stage.
set synchronizers 0
foreach flop $flops {
  if {[first_stage $flop]} {
    set second [second_stage $flop]
    if {[info exists led($second)]} continue
    set follower($flop) $second
    set led($second) $flop
    incr synchronizers
  }
}
set core_units {}
set ring_units {}
foreach flop $flops {
  if {[info exists led($flop)]} continue
  set unit [list $flop]
  while {[info exists follower([lindex $unit end])] && $follower([lindex $unit end]) ni $unit} {
    lappend unit $follower([lindex $unit end])
  }
  lassign [centre $flop] x y
  if {$domain($flop) eq "clk"} {
    lappend core_units [list $unit $x $y]
  } else {
    lappend ring_units [list $unit $x $y]
  }
}

proc members {units} {
  set found {}
  foreach unit $units {
    lappend found {*}[lindex $unit 0]
  }
  return $found
}

# A ring of first stages leads every member, so no unit starts in it: start one at each flop
# that no unit holds yet, and report how many there were.
set placed [dict create]
foreach member [members [concat $core_units $ring_units]] {
  dict set placed $member 1
}
set unled 0
foreach flop $flops {
  if {[dict exists $placed $flop]} continue
  set unit [list $flop]
  dict set placed $flop 1
  while {[info exists follower([lindex $unit end])] && ![dict exists $placed $follower([lindex $unit end])]} {
    lappend unit $follower([lindex $unit end])
    dict set placed [lindex $unit end] 1
  }
  incr unled [llength $unit]
  lassign [centre $flop] x y
  if {$domain($flop) eq "clk"} {
    lappend core_units [list $unit $x $y]
  } else {
    lappend ring_units [list $unit $x $y]
  }
}
puts "scan: $unled flops in rings of first stages"

if {[llength [members [concat $core_units $ring_units]]] != [llength $flops]} {
  error "scan: the units hold [llength [members [concat $core_units $ring_units]]] of [llength $flops] flops"
}

# Each member of a unit names the one that must follow it, so that the chains can be ordered
# again once the clock tree stands.
foreach unit [concat $core_units $ring_units] {
  set flops_of_unit [lindex $unit 0]
  foreach flop [lrange $flops_of_unit 0 end-1] next [lrange $flops_of_unit 1 end] {
    odb::dbStringProperty_create $flop scan_next [$next getName]
  }
}

# ---------------------------------------------------------------- bands
# Chains take horizontal bands of flops from south to north, each starting and ending at the scan
# ports nearest its band, and run east through the lower half of the band and back through the
# upper half. The ring_clk flops open the chain of the band that holds most of them.
set total [llength $flops]
set ring_count [llength [members $ring_units]]
set core_units [lsort -integer -index 2 $core_units]
set ring_y [lsort -integer [lmap unit $ring_units { lindex $unit 2 }]]
set all_y [lsort -integer [concat [lmap unit $core_units { lindex $unit 2 }] $ring_y]]
set ring_median [lindex $ring_y [expr {[llength $ring_y] / 2}]]
set ring_band [expr {min($scan_chains - 1, [lsearch -integer -bisect $all_y $ring_median] * $scan_chains / [llength $all_y])}]

set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend ports [list $chain [[$pin getBBox] yMin]]
}
set ports [lmap port [lsort -integer -index 1 $ports] { lindex $port 0 }]

set chains {}
set waiting $core_units
for {set band 0} {$band < $scan_chains} {incr band} {
  set quota [expr {$total / $scan_chains + ($band < $total % $scan_chains)}]
  set taken {}
  if {$band == $ring_band} {
    set quota [expr {$quota - $ring_count}]
  }
  # A unit that would overrun the quota waits for the next band, and single flops behind it
  # fill the gap.
  set left {}
  set index 0
  foreach unit $waiting {
    if {$quota == 0} break
    set size [llength [lindex $unit 0]]
    if {$size <= $quota} {
      lappend taken $unit
      incr quota -$size
    } else {
      lappend left $unit
    }
    incr index
  }
  set waiting [concat $left [lrange $waiting $index end]]
  if {$quota != 0} {
    error "scan: band $band is $quota flops short"
  }
  set half [expr {[llength $taken] / 2}]
  set by_height [lsort -integer -index 2 $taken]
  set outward [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
  set segment {}
  if {$band == $ring_band} {
    set segment [members [lsort -integer -index 1 $ring_units]]
  }
  dict set chains [lindex $ports $band] [list [llength $segment] [concat $segment [members [concat $outward $homeward]]]]
}

dict for {chain entry} $chains {
  if {[info exists follower([lindex $entry 1 end])]} {
    error "scan: chain $chain ends on a synchronizer's first stage"
  }
}

# ---------------------------------------------------------------- ports
# The scan outputs are tied low in the RTL; their tie and buffer go once the chain drives them.
proc drop_driver {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]] == 0} {
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
  }
}

# ---------------------------------------------------------------- stitching
set lockup_master [$db findMaster $lockup_cell]
set report [open $flow_dir/reports/scan_chains.txt w]
dict for {chain entry} $chains {
  lassign $entry ring order
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach flop $order {
    if {$ring > 0 && $position == $ring} {
      # The ring_clk segment hands over to the clk segment through a latch that is open while
      # ring_clk is low, so a late clk edge cannot take the bit that ring_clk just launched.
      set last [lindex $order [expr {$ring - 1}]]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      lassign [centre $last] x y
      $latch setLocation [expr {$x / 2}] [expr {$y / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $source
      puts $report "$chain lockup [$latch getName]"
    }
    [$flop findITerm SI] connect $source
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      # A register that nothing reads still shifts, so its output gets a net of its own.
      $output connect [odb::dbNet_create $block scan_[string map {. _} [$flop getName]]_qn]
    }
    set source [$output getNet]
    puts $report "$chain $domain($flop) [$flop getName]"
    incr position
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $source
  drop_driver $tied
}
close $report

global_connect
set chain_lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [lindex [dict get $chains $chain] 1] }]
puts "scan: chains of $chain_lengths flops, $synchronizers first stages kept before their second, the ring_clk segment of $ring_count in chain [lindex $ports $ring_band]"
save_stage 6_scan_stitch
