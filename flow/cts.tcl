# ---------------------------------------------------------------------------
# cts.tcl : clock tree, then timing and hold repair
# ---------------------------------------------------------------------------

set stage_input 7_place
set corners {slow fast}
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- port buffers
# Every switching port meets a buffer of its own. Clock inputs are left to the tree, and scan_en,
# held in both modes, keeps the root of its buffer tree from placement.
buffer_ports

# ---------------------------------------------------------------- root clock gates
# The three root gates stand side by side at the row nearest the die centre that no macro covers.
# The centre falls on a north bank, so they end up at the top of the select band.
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set halo [expr {round($macro_halo * $dbu)}]

set gate_y $centre_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$centre_x < [$box xMin] - $halo || $centre_x > [$box xMax] + $halo} continue
  if {$gate_y < [$box yMin] - $halo || $gate_y > [$box yMax] + $halo} continue
  set below [expr {[$box yMin] - $halo}]
  set above [expr {[$box yMax] + $halo}]
  if {$centre_y - $below < $above - $centre_y} {
    set gate_y [expr {$below - round($row_height * $dbu)}]
  } else {
    set gate_y $above
  }
}
set row_pitch  [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set gate_y [expr {[$core yMin] + ($gate_y - [$core yMin]) / $row_pitch * $row_pitch}]
set gate_x [expr {[$core xMin] + ($centre_x - [$core xMin]) / $site_pitch * $site_pitch}]

set root_gates {}
foreach name {front cache packer} {
  set inst [$block findInst ${hierarchy_prefix}u_${name}_gate.u_icg]
  if {$inst eq "NULL"} {
    error "cts: no root clock gate ${hierarchy_prefix}u_${name}_gate.u_icg"
  }
  lappend root_gates $inst
}

# The front gate stands west of the centre, towards the prefetcher and coordinate generator, the
# cache gate at the centre and the packer gate east of it. Legalization settles them clear of the
# taps, and they stay fixed from then on.
set width [[[lindex $root_gates 0] getMaster] getWidth]
foreach inst $root_gates x [list [expr {$gate_x - 2 * $width}] [expr {$gate_x - $width}] $gate_x] {
  $inst setLocation $x $gate_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $root_gates {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "cts: %s at %.3f %.3f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------- macro clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers.
# Each SRAM clock pin therefore leaves its net while the tree is built, and a scan flop stands in
# for it beside the pin, so that the tree reaches that place as it reaches its registers.
set stand_in_master [[ord::get_db] findMaster $macro_stand_in]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  $pin disconnect

  set macro_box [$inst getBBox]
  set box [$pin getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [expr {round($macro_halo * $dbu)}]
  if {[$box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$box xMax]} {
    set x [expr {[$macro_box xMin] - $gap - [$stand_in_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_pitch * $site_pitch}]
  set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_pitch * $row_pitch}]
  set stand_in [odb::dbInst_create $block $stand_in_master macro_stand_in_[llength $macro_clocks]]
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
  [$stand_in findITerm CLK] connect $net
  lappend macro_clocks [list $pin $stand_in]
}
detailed_placement -max_displacement $macro_stand_in_reach
foreach entry $macro_clocks {
  lassign $entry pin stand_in
  $stand_in setPlacementStatus FIRM
}

# ---------------------------------------------------------------- tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_tree_skew \
  -apply_ndr $clock_ndr_levels
report_cts

# ---------------------------------------------------------------- macros onto the register tree
# A buffer takes each stand-in's place and drives the SRAM clock pin, so that the 25 fF of the pin
# stays off the tree. The buffer is one stage of its own, so it takes the net that feeds the
# stand-in's leaf buffer, one stage earlier than the leaf. Stand-ins and buffers stay fixed next to
# the pin, since legalization would otherwise push them out of the crowded channel mouths.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_clocks {
  lassign $entry pin stand_in
  set leaf [[$stand_in findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  if {[get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
    set leaf [[$driver findITerm A] getNet]
  }
  lassign [$stand_in getLocation] x y
  set orient [$stand_in getOrient]
  set name [string map {macro_stand_in macro_clock} [$stand_in getName]]
  odb::dbInst_destroy $stand_in

  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts: [[$pin getInst] getName] through $name on [$leaf getName]"
}
detailed_placement

# ---------------------------------------------------------------- ring_clk insertion
# The 66 ring_clk sinks get a tree of their own that is about 170 ps shorter than clk's. Shift
# mode times the two clocks as related, so hold repair would pad every crossing path by that much,
# and the SoC could not balance both clock pins to one figure. Buffers of the tree's flavour are
# therefore put between the ring_clk pin and its tree, one at a time, until the mean arrival at
# the ring_clk registers is within half a stage of the mean at the clk registers, slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set clk_mean  [mean_arrival clk]
set ring_mean [mean_arrival ring_clk]
puts [format "cts: mean arrival clk %.1f ps, ring_clk %.1f ps" $clk_mean $ring_mean]

set delay_master [[ord::get_db] findMaster $ring_delay_buffer]
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_inputs [lmap iterm [$ring_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
lassign [[[lindex $tree_inputs 0] getInst] getLocation] delay_x delay_y
set last_net $ring_net
set stages 0
set stage_delay 0.0
while {$ring_mean + $stage_delay / 2 < $clk_mean} {
  set name ring_clk_delay_$stages
  set buffer [odb::dbInst_create $block $delay_master $name]
  $buffer setLocation $delay_x $delay_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $tree_inputs {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $net
  set last_net $net
  incr stages

  estimate_parasitics -placement
  set mean [mean_arrival ring_clk]
  set stage_delay [expr {$mean - $ring_mean}]
  set ring_mean $mean
  if {$stages > $ring_delay_stages_max} {
    error "cts: ring_clk still [format %.1f [expr {$clk_mean - $ring_mean}]] ps short after $stages stages"
  }
}
detailed_placement
estimate_parasitics -placement
set ring_mean [mean_arrival ring_clk]
puts [format "cts: ring_clk through %d delay stages, mean arrival %.1f ps against clk %.1f ps" \
  $stages $ring_mean $clk_mean]

# ---------------------------------------------------------------- scan order
source flow/scan_order.tcl

# ---------------------------------------------------------------- trunk
# The nets from the clk pin to the root gates form the trunk. They get double width and spacing,
# and the layers of the trunk where the router takes a per-net choice.
set trunk_nets {}
foreach gate $root_gates {
  set pin [$gate findITerm CLK]
  while {1} {
    set net [$pin getNet]
    if {[lsearch -exact $trunk_nets [$net getName]] < 0} {
      lappend trunk_nets [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set pin [lindex $inputs 0]
  }
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "cts: trunk nets $trunk_nets"
run_hook cts_trunk

# ---------------------------------------------------------------- constraints behind the tree
# Port budgets count from the mean clock arrival once the tree stands, so the constraints are read
# again, and the shift mode joins for hold repair of the scan paths. Repair keeps a margin of its
# own at the inputs.
source flow/modes.tcl
read_sdc -mode func constraints/repair.sdc
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
set hold_repair_options {}
run_hook hold_repair
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
set_dont_use [get_lib_cells $hold_delay_cells]
puts "cts: [repair_scan_enable] slew misses left on the scan_en tree"
detailed_placement
check_placement -verbose -report_file_name $flow_dir/reports/8_cts_placement.txt

report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 8_cts
