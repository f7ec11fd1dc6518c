# ---------------------------------------------------------------------------
# layout.tcl : capability ECO on the released routed block
# ---------------------------------------------------------------------------

set stage_input 11_eco
set corners {slow fast}
source flow/setup.tcl
source flow/modes.tcl
read_sdc -mode func constraints/repair.sdc
source $::env(ECO_SETTINGS)
source $::env(ECO_CONES)

set eco_out   $::env(ECO_OUT)
set eco_stage $::env(ECO_STAGE)
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
file mkdir $eco_out/reports

set scenes {slow fast shift_slow shift_fast}
proc worst_slacks {} {
  global scenes
  set setup [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -max -scene $scene }]]
  set hold  [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -scene $scene }]]
  list $setup $hold
}

# ---------------------------------------------------------------- changed endpoints
proc endpoint_slacks {} {
  set slacks {}
  foreach root $::eco_roots {
    lassign $root register pin
    set sta_pin [get_pins $register/$pin]
    lappend slacks [list $register/$pin [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
  }
  return $slacks
}

proc least_hold {slacks} {
  tcl::mathfunc::min {*}[lmap row $slacks { lindex $row 2 }]
}

read_spef $flow_dir/11_eco.spef
set before [endpoint_slacks]
lassign [worst_slacks] setup_before hold_before
puts [format "eco: released block at setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# ---------------------------------------------------------------- start cells
# Every cell of the released block is locked in place and kept from repair, so that repair can
# only add cells. Fill is not compared and is placed anew at the end.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name]} {
      $inst setPlacementStatus [dict get $::start_status $name]
    }
  }
}

global_route -start_incremental
read_spef $flow_dir/11_eco.spef

# ---------------------------------------------------------------- new cones
# Leaves are the outputs of registers that both netlists share by name.
set touched_nets {}
foreach leaf $eco_leaves {
  lassign $leaf key kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: leaf register $name is not in the released block"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "eco: leaf $name/$pin has no net in the released block"
  }
  set leaf_net($key) $net
  lappend touched_nets $net
}

proc eco_net {name} {
  global block leaf_net new_net
  if {[string match leaf:* $name]} {
    return $leaf_net($name)
  }
  if {![info exists new_net($name)]} {
    set new_net($name) [odb::dbNet_create $block $name]
  }
  return $new_net($name)
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master_name source connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    if {$net_name ne ""} {
      [$inst findITerm $pin] connect [eco_net $net_name]
    }
  }
  lappend added $inst
}

# ---------------------------------------------------------------- registers
# Each changed register's data pin leaves its old cone, and gates that then drive nothing are
# removed, hold buffers on that pin included.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc sequential {inst} {
  expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL" || [[$inst getMaster] isBlock]}
}

set removed {}
proc sweep {net} {
  global block removed touched_nets
  if {[loads $net] > 0} {
    lappend touched_nets $net
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [sequential $driver]} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] ne "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

foreach root $eco_roots {
  lassign $root register pin net_name
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco: register $register is not in the released block"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  sweep $old_net
}

# ---------------------------------------------------------------- placement
# A new cell starts at the mean of the cells that share its nets and is then legalized into free
# sites with every start cell locked.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set first_root [$block findInst [lindex $eco_roots 0 0]]
foreach inst $added {
  $inst setLocation {*}[centre $first_root]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [centre [$other getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
      $inst setLocation $x $y
    }
  }
}

set_dont_touch [get_cells *]
unset_dont_touch [get_cells $eco_prefix*]
global_connect
lock_start_cells
detailed_placement
check_placement
release_start_cells

# ---------------------------------------------------------------- routing
# Nets whose pins changed lose their wires, and the router joins them again.
proc route_changes {nets} {
  foreach net [lsort -unique $nets] {
    if {[catch {$net getName}]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::eco_out/reports/${::eco_stage}_drc.rpt -top_routing_layer $::top_routing_layer \
    -droute_end_iter $::route_iterations
}

proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::eco_out/$::eco_stage.spef
  read_spef $::eco_out/$::eco_stage.spef
}

foreach net [array names new_net] {
  lappend touched_nets $new_net($net)
}
route_changes $touched_nets
extract
set routed [endpoint_slacks]
lassign [worst_slacks] setup hold
puts [format "eco: routed change at setup %.1f ps, hold %.1f ps, changed endpoints at hold %.1f ps" \
  $setup $hold [least_hold $routed]]

# ---------------------------------------------------------------- repair
# Hold is repaired on the ends that the change brought under the ECO margin, and setup where the
# change cost it. Only new buffers can do either, since the start cells are kept.
set repairs 0
if {[least_hold $routed] < $eco_hold_margin || $hold < $eco_hold_margin || $setup < 0} {
  set before_repair [llength [$block getInsts]]
  global_route -start_incremental
  read_spef $eco_out/$eco_stage.spef
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  set hold_repair_options {}
  run_hook hold_repair
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
  set_dont_use [get_lib_cells $hold_delay_cells]
  lock_start_cells
  detailed_placement
  check_placement
  release_start_cells
  global_route -end_incremental
  detailed_route -output_drc $eco_out/reports/${eco_stage}_drc.rpt -top_routing_layer $top_routing_layer \
    -droute_end_iter $route_iterations
  extract
  set repairs [expr {[llength [$block getInsts]] - $before_repair}]
}

# ---------------------------------------------------------------- fill and outputs
filler_placement $fill_cells
global_connect
check_placement

write_db  $eco_out/$eco_stage.odb
write_def $eco_out/$eco_stage.def
set physical_cells [list $tap_cell]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $eco_out/$eco_stage.v
extract
set after [endpoint_slacks]
lassign [worst_slacks] setup hold

# ---------------------------------------------------------------- report
set report [open $eco_out/reports/${eco_stage}_cells.txt w]
puts $report "# cells added and removed by the $eco_stage stage"
set added_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_status [$inst getName]]} {
    lassign [centre $inst] x y
    lappend added_names [format "added    %-60s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
foreach line [lsort $added_names] {
  puts $report $line
}
foreach row [lsort -index 0 $removed] {
  puts $report [format "removed  %-60s %s" {*}$row]
}
puts $report "# changed endpoints: setup and hold slack in ps, released block then ECO"
foreach old $before new $after {
  puts $report [format "endpoint %-60s setup %7.1f %7.1f  hold %7.1f %7.1f" [lindex $old 0] \
    [lindex $old 1] [lindex $new 1] [lindex $old 2] [lindex $new 2]]
}
close $report

puts [format "eco: %d cone cells added, %d repair cells added, %d cells removed" \
  [llength $added] $repairs [llength $removed]]
puts [format "eco: final design at setup %.1f ps, hold %.1f ps (released %.1f ps, %.1f ps)" \
  $setup $hold $setup_before $hold_before]
