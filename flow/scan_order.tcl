# ---------------------------------------------------------------------------
# scan_order.tcl : scan chains ordered by clock leaf
# ---------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so a hop often joined flops under
# different leaf buffers. Hold repair then padded it against their skew and against the derate on
# the part of the clock path that the two flops do not share. The clk flops are taken again in the
# order of a walk through the tree, latest branch first, so that consecutive flops share a leaf net
# or else the nearest common tree cell. The ring_clk segment and its lockup latch keep their place
# at the head of their chain, and every unit of the stitch stays whole.

proc scan_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

proc scan_inputs {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# trace(net, reader): the register or port that launches the bit on a net, through buffers and
# inverters, and the pin that reads the net of that register
proc scan_trace {net reader} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getBTermCount] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [lindex [$net getBTerms] 0] $reader]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan order: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_sequential $inst]} {
      return [list cell $inst $reader]
    }
    set inputs [scan_inputs $inst]
    if {[llength $inputs] != 1} {
      error "scan order: [$inst getName] on a scan path has [llength $inputs] inputs"
    }
    set reader [lindex $inputs 0]
    set net [$reader getNet]
  }
  error "scan order: no register within 64 cells of [$net getName]"
}

# ---------------------------------------------------------------- present chains
set scan_pin {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_pin $inst SI
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    dict set scan_pin $inst D
  }
}
dict for {inst pin} $scan_pin {
  set iterm [$inst findITerm $pin]
  lassign [scan_trace [$iterm getNet] $iterm] kind source
  if {$kind eq "port"} {
    set chain_head([$source getName]) $inst
  } elseif {[info exists scan_successor($source)]} {
    error "scan order: [$source getName] leads both [$scan_successor($source) getName] and [$inst getName]"
  } else {
    set scan_successor($source) $inst
  }
}

set scan_total 0
set ring_chain -1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set element $chain_head(scan_in\[$chain\])
  set order {}
  while {1} {
    lappend order $element
    if {[llength $order] > [dict size $scan_pin]} {
      error "scan order: chain $chain runs in a loop"
    }
    if {![info exists scan_successor($element)]} break
    set element $scan_successor($element)
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [scan_trace [$port getNet] $port] kind last tail
  if {$kind ne "cell" || $last ne [lindex $order end]} {
    error "scan order: chain $chain does not end at scan_out\[$chain\]"
  }

  # The prefix up to the lockup latch stays as it is.
  set prefix {}
  foreach element $order {
    if {[string match scan_lockup_* [$element getName]]} {
      set prefix [lrange $order 0 [lsearch -exact $order $element]]
      set ring_chain $chain
    }
  }
  set body [lrange $order [llength $prefix] end]
  set chain_prefix($chain) $prefix
  set chain_head_net($chain) [[[lindex $body 0] findITerm SI] getNet]
  set chain_old($chain) $body
  incr scan_total [expr {[llength $order] - ([llength $prefix] > 0)}]
  foreach flop $body {
    set in_pool($flop) $chain
  }
}
if {$scan_total != [dict size $scan_pin] - ($ring_chain >= 0)} {
  error "scan order: the chains hold $scan_total of [expr {[dict size $scan_pin] - ($ring_chain >= 0)}] flops"
}

# ---------------------------------------------------------------- units
foreach flop [array names in_pool] {
  set property [odb::dbStringProperty_find $flop scan_next]
  if {$property eq "NULL"} continue
  set next [$block findInst [$property getValue]]
  if {$next eq "NULL" || ![info exists in_pool($next)]} {
    error "scan order: [$flop getName] must lead [$property getValue], which is not in a clk segment"
  }
  set unit_next($flop) $next
  set unit_led($next) $flop
}

# ---------------------------------------------------------------- tree walk
# A subtree's key is the mean early arrival at its chained flops, and the latest subtree is taken
# first, so that a hop between subtrees mostly runs from a later to an earlier clock.
proc scan_arrival {flop} {
  get_property [get_pins [$flop getName]/CLK] arrival_min_rise
}

proc scan_walk {net} {
  global in_pool scan_walked
  if {[info exists scan_walked([$net getName])]} {
    return {}
  }
  set scan_walked([$net getName]) 1
  set own {}
  set parts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists in_pool($inst)]} {
      lappend own $inst
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set groups [scan_walk [$output getNet]]
    if {[llength $groups] == 0} continue
    set total 0.0
    set count 0
    foreach group $groups {
      foreach flop $group {
        set total [expr {$total + [scan_arrival $flop]}]
        incr count
      }
    }
    lappend parts [list [expr {$total / $count}] $groups]
  }
  if {[llength $own] > 0} {
    set total 0.0
    foreach flop $own {
      set total [expr {$total + [scan_arrival $flop]}]
    }
    lappend parts [list [expr {$total / [llength $own]}] [list $own]]
  }
  set groups {}
  foreach part [lsort -real -decreasing -index 0 $parts] {
    lappend groups {*}[lindex $part 1]
  }
  return $groups
}

set leaf_groups [scan_walk [[$block findBTerm clk] getNet]]
set walked 0
foreach group $leaf_groups {
  incr walked [llength $group]
}
if {$walked != [array size in_pool]} {
  error "scan order: the clk tree reaches $walked of [array size in_pool] chained flops"
}

# ---------------------------------------------------------------- pieces
# Within a leaf the flops go nearest first from where the chain stands. A unit leader brings its
# followers along, and a follower is never taken alone.
set pieces {}
set here [scan_centre [lindex $leaf_groups 0 0]]
foreach group $leaf_groups {
  set left [lmap flop $group { expr {[info exists unit_led($flop)] ? [continue] : $flop} }]
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [scan_distance $here [scan_centre [lindex $left $index]]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    set piece [list $flop]
    while {[info exists unit_next([lindex $piece end])]} {
      lappend piece $unit_next([lindex $piece end])
    }
    lappend pieces $piece
    set here [scan_centre [lindex $piece end]]
  }
}

# ---------------------------------------------------------------- segments
# cut(ring position): the pieces in order, cut into one segment a chain, the chains balanced within
# one flop. A piece that would overrun a segment waits for the next, and single flops behind it
# fill the gap.
proc scan_cut {pieces ring_position ring_count} {
  global scan_chains scan_total
  set base [expr {$scan_total / $scan_chains}]
  set extra [expr {$scan_total % $scan_chains}]
  set segments {}
  set waiting {}
  set index 0
  for {set segment 0} {$segment < $scan_chains} {incr segment} {
    set quota [expr {$base + ($segment < $extra) - ($segment == $ring_position ? $ring_count : 0)}]
    set taken {}
    set held {}
    foreach piece $waiting {
      if {[llength $piece] <= $quota} {
        lappend taken {*}$piece
        incr quota -[llength $piece]
      } else {
        lappend held $piece
      }
    }
    while {$quota > 0 && $index < [llength $pieces]} {
      set piece [lindex $pieces $index]
      incr index
      if {[llength $piece] <= $quota} {
        lappend taken {*}$piece
        incr quota -[llength $piece]
      } else {
        lappend held $piece
      }
    }
    if {$quota != 0} {
      error "scan order: segment $segment is $quota flops short"
    }
    set waiting $held
    lappend segments $taken
  }
  if {[llength $waiting] > 0 || $index < [llength $pieces]} {
    error "scan order: pieces left over after the last segment"
  }
  return $segments
}

# ---------------------------------------------------------------- chains to segments
# Each chain takes the segment that lies nearest its head and tail. Every order of the segments
# over the chains is tried, with the ring_clk chain's segment in each place.
proc scan_end_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [scan_centre [$object getInst]]
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head_net $chain_head_net($chain)
  if {[$head_net getBTermCount] > 0} {
    set head_place($chain) [scan_end_place [lindex [$head_net getBTerms] 0]]
  } else {
    set head_place($chain) [scan_end_place [$head_net getFirstOutput]]
  }
  set tail_place($chain) [scan_end_place [$block findBTerm "scan_out\[$chain\]"]]
}
set ring_count [expr {$ring_chain >= 0 ? [llength $chain_prefix($ring_chain)] - 1 : 0}]
set other_chains [lsearch -all -inline -not -exact [lsort -integer [array names chain_prefix]] $ring_chain]
set orders [scan_permutations $other_chains]

set best_cost ""
for {set position 0} {$position < ($ring_chain >= 0 ? $scan_chains : 1)} {incr position} {
  set segments [scan_cut $pieces [expr {$ring_chain >= 0 ? $position : -1}] $ring_count]
  set cost {}
  for {set segment 0} {$segment < $scan_chains} {incr segment} {
    set first [scan_centre [lindex $segments $segment 0]]
    set last [scan_centre [lindex $segments $segment end]]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      dict set cost $chain $segment [expr {[scan_distance $head_place($chain) $first] + [scan_distance $last $tail_place($chain)]}]
    }
  }
  set free {}
  for {set segment 0} {$segment < $scan_chains} {incr segment} {
    if {$ring_chain < 0 || $segment != $position} {
      lappend free $segment
    }
  }
  foreach order $orders {
    set total [expr {$ring_chain >= 0 ? [dict get $cost $ring_chain $position] : 0}]
    foreach chain $order segment $free {
      set total [expr {$total + [dict get $cost $chain $segment]}]
    }
    if {$best_cost eq "" || $total < $best_cost} {
      set best_cost $total
      set best_segments $segments
      set best_assignment {}
      if {$ring_chain >= 0} {
        dict set best_assignment $ring_chain $position
      }
      foreach chain $order segment $free {
        dict set best_assignment $chain $segment
      }
    }
  }
}

# ---------------------------------------------------------------- stitching
# Each scan input is joined to its new predecessor's output directly. Buffers and inverters that
# served only the old hops are removed, and repair buffers the new hops where they need it.
set port_buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set unread {}
set report [open $flow_dir/reports/scan_chains_cts.txt w]
dict for {chain segment} $best_assignment {
  set body [lindex $best_segments $segment]
  set source $chain_head_net($chain)
  foreach flop $body {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne $source} {
      lappend unread [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $source
    }
    set source [[$flop findITerm QN] getNet]
  }
  # The scan output may share its net with the old last flop's functional loads, so it gets a
  # buffer of its own on the new last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  lappend unread [[$port getNet] getName]
  $port disconnect
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  lassign $tail_place($chain) x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block scan_out_buffer_${chain}_net]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $port connect $net

  foreach element $chain_prefix($chain) {
    set domain [expr {[string match scan_lockup_* [$element getName]] ? "lockup" : "ring_clk"}]
    puts $report "$chain $domain [$element getName]"
  }
  foreach flop $body {
    puts $report "$chain clk [$flop getName]"
  }
  set chain_length($chain) [expr {[llength $body] + [llength $chain_prefix($chain)] - ([llength $chain_prefix($chain)] > 0)}]
}
close $report

set dropped 0
foreach name $unread {
  set net [$block findNet $name]
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} break
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] > 0} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set inputs [scan_inputs $inst]
    if {[scan_sequential $inst] || [llength $inputs] != 1} break
    set net_in [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    set net $net_in
  }
}

# ---------------------------------------------------------------- summary
proc scan_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}
set hops 0
set shared 0
set later 0
dict for {chain segment} $best_assignment {
  set body [lindex $best_segments $segment]
  foreach launch [lrange $body 0 end-1] capture [lrange $body 1 end] {
    incr hops
    if {[scan_leaf $launch] eq [scan_leaf $capture]} {
      incr shared
    } elseif {[scan_arrival $capture] > [scan_arrival $launch]} {
      incr later
    }
  }
}
set old_shared 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set body $chain_old($chain)
  foreach launch [lrange $body 0 end-1] capture [lrange $body 1 end] {
    if {[scan_leaf $launch] eq [scan_leaf $capture]} {
      incr old_shared
    }
  }
}
detailed_placement

puts "scan order: [llength $leaf_groups] leaf nets, [llength $pieces] pieces, $dropped buffers and inverters dropped"
puts "scan order: $shared of $hops clk hops share a leaf net (before $old_shared), $later of the rest capture later than they launch"
puts "scan order: chains of [lmap chain [lsort -integer [array names chain_length]] { set chain_length($chain) }] flops, ring_clk segment in chain $ring_chain, ends $best_cost dbu apart"
