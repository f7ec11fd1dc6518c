# ---------------------------------------------------------------------------
# spares.tcl : spare cell groups and revision tie cells
# ---------------------------------------------------------------------------

set stage_input 6_scan_stitch
source flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site    [expr {round($site_width * $dbu)}]
set row_h   [expr {round($row_height * $dbu)}]
set halo    [expr {round($macro_halo * $dbu)}]

# ---------------------------------------------------------------- stretches
# Stretches are lists of {x0 x1} in database units, sorted and apart.
proc cut_stretches {stretches taken} {
  set left {}
  foreach stretch $stretches {
    lassign $stretch x0 x1
    foreach cut $taken {
      lassign $cut cut0 cut1
      if {$cut1 <= $x0 || $cut0 >= $x1} continue
      if {$cut0 > $x0} {
        lappend left [list $x0 $cut0]
      }
      set x0 [expr {max($x0, $cut1)}]
      if {$x0 >= $x1} break
    }
    if {$x0 < $x1} {
      lappend left [list $x0 $x1]
    }
  }
  return $left
}

proc common_stretches {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x0 < $x1} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# ---------------------------------------------------------------- free sites
# The rows stop short of the macros and their halos already. Taps, macros and every other fixed
# cell are taken out of them, and so is every blockage but the two end rows of each partial
# keep-out. Logic fills the channels to the keep-out's density, and the channels flush with the core
# edge lie beyond reach of any group outside them, so a group may take the end of a channel. The
# placement check rejects a fixed cell under any blockage, so such a keep-out is cut back to the
# group at the end.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
  set orient([$box yMin]) [$row getOrient]
}
set row_ys [lsort -integer [array names segments]]

set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    lappend keepouts $blockage
    lappend obstacles [list [$box xMin] [expr {[$box yMin] + 2 * $row_h}] [$box xMax] [expr {[$box yMax] - 2 * $row_h}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  foreach y $row_ys {
    if {$y >= $y1} break
    if {$y + $row_h > $y0} {
      lappend taken($y) [list $x0 $x1]
    }
  }
}

foreach y $row_ys {
  set segments($y) [lsort -integer -index 0 $segments($y)]
  set free($y) $segments($y)
  if {[info exists taken($y)]} {
    set free($y) [cut_stretches $free($y) [lsort -integer -index 0 $taken($y)]]
  }
}

# ---------------------------------------------------------------- spot search
# The free spot of LINES rows by WIDTH whose centre lies nearest to x y, returned as the left
# edge on the site grid and the lowest row.
proc find_spot {x y width lines} {
  global row_ys row_h free site core_x0
  set best {}
  set best_distance Inf
  foreach row_y $row_ys {
    set centre_y [expr {$row_y + $lines * $row_h / 2.0}]
    if {abs($centre_y - $y) >= $best_distance} continue
    set stretches $free($row_y)
    for {set line 1} {$line < $lines} {incr line} {
      set above [expr {$row_y + $line * $row_h}]
      if {![info exists free($above)]} {
        set stretches {}
        break
      }
      set stretches [common_stretches $stretches $free($above)]
    }
    foreach stretch $stretches {
      lassign $stretch x0 x1
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$core_x0 + ($left - $core_x0) / $site * $site}]
      if {$left < $x0} {
        incr left $site
      }
      if {$left + $width > $x1} continue
      set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $left $row_y]
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free spot of $lines rows by [expr {$width / double($::dbu)}] um"
  }
  return $best
}

# The cells of one line go side by side from x in the row's orientation and stay there.
proc place_line {cells x y} {
  global free orient placed
  set x0 $x
  foreach inst $cells {
    lappend placed $inst
    $inst setOrient $orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  set free($y) [cut_stretches $free($y) [list [list $x0 $x]]]
}

# ---------------------------------------------------------------- revision cells
# The pairs stand low then high, bit 0 first, in one row at the register block's centroid.
set placed {}
set revision {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $revision_cells $name] && [regexp {u_bit(\d)_(low|high)$} $name -> bit level]} {
    set revision_cell($bit,$level) $inst
    lappend revision $inst
  }
}
if {[llength $revision] != 8} {
  error "spares: [llength $revision] revision tie cells match $revision_cells, 8 expected"
}

set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match ${hierarchy_prefix}u_config_registers.* [$inst getName]] || $inst in $revision} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr count
}
if {$count == 0} {
  error "spares: no cell of ${hierarchy_prefix}u_config_registers"
}
set registers_x [expr {round($sum_x / $count)}]
set registers_y [expr {round($sum_y / $count)}]

set revision_row {}
set width 0
for {set bit 0} {$bit < 4} {incr bit} {
  foreach level {low high} {
    if {![info exists revision_cell($bit,$level)]} {
      error "spares: no revision cell u_bit${bit}_$level"
    }
    lappend revision_row $revision_cell($bit,$level)
    incr width [[$revision_cell($bit,$level) getMaster] getWidth]
  }
}
lassign [find_spot $registers_x $registers_y $width 1] x y
place_line $revision_row $x $y
foreach inst $revision_row {
  $inst setDoNotTouch 1
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: revision cells at %.3f %.3f um, %d register cells centred at %.1f %.1f um" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count \
  [expr {$registers_x / double($dbu)}] [expr {$registers_y / double($dbu)}]]

# ---------------------------------------------------------------- group layout
# Each group is two rows high. Its cells go widest first into the shorter line.
set tie_master [$db findMaster $spare_tie_cell]
set group_masters [list $tie_master]
foreach name $spare_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  lappend group_masters $master
}
set lines {{} {}}
set line_widths {0 0}
foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $group_masters] {
  set line [expr {[lindex $line_widths 1] < [lindex $line_widths 0]}]
  lset lines $line [concat [lindex $lines $line] [list $master]]
  lset line_widths $line [expr {[lindex $line_widths $line] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$line_widths]

# ---------------------------------------------------------------- groups
# A group goes to the free spot nearest x y, and its centre is returned.
proc add_group {x y} {
  global block tie_master group_masters lines group_width row_h spare_prefix groups
  set group [llength $groups]
  lassign [find_spot $x $y $group_width 2] left bottom

  set tie [odb::dbInst_create $block $tie_master ${spare_prefix}g${group}_tie]
  set tie_net [odb::dbNet_create $block ${spare_prefix}g${group}_tie_net]
  [$tie getFirstOutput] connect $tie_net
  set cells [dict create $tie_master $tie]
  foreach master [lrange $group_masters 1 end] {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master ${spare_prefix}g${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    # A dont_touch flop stops the tree builder, so the flop is left free, held by its tie net.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    dict set cells $master $inst
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  foreach line $lines offset {0 1} {
    place_line [lmap master $line { dict get $cells $master }] $left [expr {$bottom + $offset * $row_h}]
  }
  set centre [list [expr {$left + $group_width / 2.0}] [expr {$bottom + $row_h}]]
  lappend groups $centre
  return $centre
}

# ---------------------------------------------------------------- grid
# The grid is spread evenly over the core at spare_pitch or a little less. A point inside a macro
# or its halo goes to the nearest free spot, at the end of a channel or the edge of the band.
set columns [expr {int(ceil(($core_x1 - $core_x0) / double($spare_pitch * $dbu)))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / double($spare_pitch * $dbu)))}]
set pitch_x [expr {($core_x1 - $core_x0) / double($columns)}]
set pitch_y [expr {($core_y1 - $core_y0) / double($rows)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set groups {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr moved
        break
      }
    }
    add_group $x $y
  }
}
set grid_groups [llength $groups]

# ---------------------------------------------------------------- fill-in groups
# A free grid leaves no point farther from a group than half a cell's diagonal. Where the macros
# push groups aside, the rows are sampled about every micron, and a further group goes to the
# farthest sample until none lies beyond that distance.
set limit [expr {hypot($pitch_x, $pitch_y) / 2}]
set samples {}
set step [expr {round(1.0 * $dbu)}]
foreach y $row_ys {
  if {($y - $core_y0) % (4 * $row_h) != 0} continue
  foreach segment $segments($y) {
    lassign $segment x0 x1
    for {set x $x0} {$x <= $x1} {incr x $step} {
      set nearest Inf
      foreach centre $groups {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
      }
      lappend samples [list $x $y $nearest]
    }
  }
}

while {1} {
  set worst [lindex [lsort -real -decreasing -index 2 $samples] 0]
  lassign $worst worst_x worst_y worst_distance
  if {$worst_distance <= $limit} break
  lassign [add_group $worst_x $worst_y] centre_x centre_y
  if {hypot($centre_x - $worst_x, $centre_y - $worst_y) > $limit} {
    error [format "spares: no free spot within %.1f um of the row site at %.1f %.1f um" \
      [expr {$limit / $dbu}] [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}]]
  }
  set samples [lmap sample $samples {
    lassign $sample x y nearest
    list $x $y [expr {min($nearest, hypot($centre_x - $x, $centre_y - $y))}]
  }]
}
global_connect

# ---------------------------------------------------------------- keep-outs
foreach blockage $keepouts {
  set box [$blockage getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  foreach inst $placed {
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    if {[$cell yMin] + [$cell yMax] < [$box yMin] + [$box yMax]} {
      set y0 [expr {max($y0, [$cell yMax])}]
    } else {
      set y1 [expr {min($y1, [$cell yMin])}]
    }
  }
  if {$y0 == [$box yMin] && $y1 == [$box yMax]} continue
  set density [$blockage getMaxDensity]
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbBlockage_destroy $blockage
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setMaxDensity $density
  puts [format "spares: channel keep-out at x %.2f cut back to y %.2f to %.2f um" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# ---------------------------------------------------------------- summary
set cell_area 0.0
foreach master $group_masters {
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spares: %d groups of %d cells, %d on a %d x %d grid (pitch %.1f x %.1f um) with %d moved off macros, %d filling in, %.1f um2" \
  [llength $groups] [llength $group_masters] $grid_groups $columns $rows [expr {$pitch_x / $dbu}] \
  [expr {$pitch_y / $dbu}] $moved [expr {[llength $groups] - $grid_groups}] [expr {[llength $groups] * $cell_area}]]
puts [format "spares: farthest row site %.1f um from a group, at %.1f %.1f um" [expr {$worst_distance / $dbu}] \
  [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}]]
if {$worst_distance > $spare_reach * $dbu} {
  error "spares: row sites lie up to [format %.1f [expr {$worst_distance / $dbu}]] um from a group, over $spare_reach um"
}

save_stage 6_spares
