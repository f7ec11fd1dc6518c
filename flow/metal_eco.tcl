# ---------------------------------------------------------------------------
# metal_eco.tcl : metal-only rewiring of a routed block
# ---------------------------------------------------------------------------

foreach settings $::env(FLOW_CONFIG) {
  source $settings
}
set_thread_count $::env(THREADS)

set step     $::env(METAL_STEP)
set stage    $::env(METAL_STAGE)
set out      $::env(METAL_OUT)
set start    $::env(METAL_START)
set reports  $out/reports
set dont_touch_list $out/${stage}_dont_touch.txt
set changes_list    $out/${stage}_changes.txt
file mkdir $reports

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  lsearch -all -inline -not -exact $lines {}
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# ---------------------------------------------------------------- steps
# A DEF carries no dont_touch, so the start database's dont_touch cells are listed first and set
# again on the cells read from the DEF. The routing session reads the start DEF, since held wires
# cannot be made from a database, and the last session reads the spliced DEF.
if {$step eq "list"} {
  read_db [file rootname $start].odb
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  write_lines $dont_touch_list [lsort $names]
  puts "metal: [llength $names] dont_touch cells in the start database"

} elseif {$step eq "route"} {
  read_kit
  read_def $start
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set dont_touch [read_lines $dont_touch_list]
  foreach name $dont_touch {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "metal: dont_touch cell $name of the start database is not in its DEF"
    }
    $inst setDoNotTouch 1
  }

  # ------------------------------------------------------------ rewiring
  # Each entry moves a net from one instance pin to another, moves a pin onto a net, or makes a
  # new net.
  source $::env(METAL_REWIRING)

  proc find_pin {path} {
    set cut [string last / $path]
    if {$cut < 1} {
      error "metal: $path is not INSTANCE/PIN"
    }
    set inst [$::block findInst [string range $path 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "metal: no instance for $path"
    }
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
      error "metal: $path is on a fill cell or a macro"
    }
    set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
      error "metal: no pin for $path"
    }
    return $iterm
  }

  proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "metal: no net $name"
    }
    if {[$net isSpecial]} {
      error "metal: $name is a supply net"
    }
    return $net
  }

  set changed [dict create]
  set rewired [dict create]

  proc release {iterm} {
    set inst [$iterm getInst]
    dict set ::rewired [$inst getName] 1
    $inst setDoNotTouch 0
  }

  proc detach {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::changed [$net getName] $net
      $iterm disconnect
    }
  }

  foreach entry $rewiring {
    lassign $entry command first second
    switch -- $command {
      move {
        set from [find_pin $first]
        set to   [find_pin $second]
        set net  [$from getNet]
        if {$net eq "NULL"} {
          error "metal: $first has no net to move"
        }
        set other [$to getNet]
        if {$other ne "NULL" && ([$other getITermCount] > 1 || [$other getBTermCount] > 0)} {
          error "metal: $second is on [$other getName], which has other pins"
        }
        # The old pin takes the new pin's unloaded net, as the unused cell of a tie pair has one,
        # so that its cell stays in the netlist with its output open.
        release $from
        release $to
        detach $to
        detach $from
        $to connect $net
        if {$other ne "NULL"} {
          $from connect $other
        }
      }
      connect {
        set iterm [find_pin $first]
        set net   [find_net $second]
        release $iterm
        detach $iterm
        $iterm connect $net
        dict set changed [$net getName] $net
      }
      net {
        if {[$block findNet $first] ne "NULL"} {
          error "metal: net $first exists already"
        }
        set net [odb::dbNet_create $block $first]
        dict set changed $first $net
      }
      default {
        error "metal: unknown entry $entry"
      }
    }
  }

  # Old wires of the changed nets go, and nets left without a pin go too.
  set removed_nets {}
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      lappend removed_nets $name
      odb::dbNet_destroy $net
      dict unset changed $name
    }
  }
  if {[dict size $changed] == 0} {
    error "metal: the rewiring changes no net"
  }

  # ------------------------------------------------------------ nearest spares
  # Spares of each kind nearest to each rewired cell, so that a change knows what it can reach.
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}g* [$inst getName]]} {
      dict lappend spares [[$inst getMaster] getName] $inst
    }
  }
  set reach {}
  foreach name [dict keys $rewired] {
    lassign [[$block findInst $name] getLocation] x y
    dict for {kind cells} $spares {
      set best ""
      foreach spare $cells {
        lassign [$spare getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list [$spare getName] $distance]
        }
      }
      lappend reach [format "spare    %-56s %-24s %-40s %8.2f" $name $kind [lindex $best 0] \
        [expr {double([lindex $best 1]) / $dbu}]]
    }
  }
  if {[dict size $spares] == 0} {
    set reach [list "spare    none in the block"]
  }

  # ------------------------------------------------------------ held wires
  # Every other signal net becomes special with its wires as special wires, which the router
  # keeps as they are. The router also moves the wires of regular nets next to a change, even
  # fixed ones, so nothing short of this holds them.
  set held 0
  set shapes 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set clock_boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
      continue
    }
    set rule "NULL"
    if {[$net getSigType] eq "CLOCK"} {
      set rule [$net getNonDefaultRule]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special_wire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          set origin_x [expr {[$shape xMin] - [$box xMin]}]
          set origin_y [expr {[$shape yMin] - [$box yMin]}]
          odb::dbSBox_create $special_wire $via $origin_x $origin_y NONE
          if {$rule ne "NULL"} {
            foreach via_box [$via getBoxes] {
              lappend clock_boxes [list $rule [$via_box getTechLayer] \
                [expr {[$via_box xMin] + $origin_x}] [expr {[$via_box yMin] + $origin_y}] \
                [expr {[$via_box xMax] + $origin_x}] [expr {[$via_box yMax] + $origin_y}]]
            }
          }
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
          if {$rule ne "NULL"} {
            lappend clock_boxes [list $rule [$shape getTechLayer] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax]]
          }
        }
        incr shapes
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "metal: $held nets held with $shapes shapes, [dict size $changed] nets to route"

  # ------------------------------------------------------------ routes
  # A list may keep its change below a layer of its own (rewiring_top_layer), so that the layers
  # above stay as they are.
  set change_layers $signal_layers
  set change_top_layer $top_routing_layer
  if {[info exists rewiring_top_layer]} {
    set change_layers "[lindex [split $signal_layers -] 0]-$rewiring_top_layer"
    set change_top_layer $rewiring_top_layer
  }
  set_routing_layers -signal $change_layers -clock $clock_layers

  # ------------------------------------------------------------ clock keep-outs
  # A held clock wire is a special wire without its non-default rule, so the router would keep
  # only the LEF spacing from it. Each held shape of a clock net with a rule is therefore blocked
  # on its layer, bloated by the rule's spacing there, for this session only.
  # METAL_CLOCK_KEEPOUT=off leaves them out, for the stage's fault case alone.
  set top_level [[[ord::get_db_tech] findLayer $change_top_layer] getRoutingLevel]
  set keepouts {}
  if {[info exists ::env(METAL_CLOCK_KEEPOUT)] && $::env(METAL_CLOCK_KEEPOUT) eq "off"} {
    puts "metal: clock keep-outs left out"
  } else {
    foreach entry $clock_boxes {
      lassign $entry rule layer x0 y0 x1 y1
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set spacing [$layer_rule getSpacing]
      lappend keepouts [odb::dbObstruction_create $block $layer [expr {$x0 - $spacing}] \
        [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
    puts "metal: [llength $keepouts] clock keep-outs from [llength $clock_boxes] shapes of ruled clock nets"
  }

  set_global_routing_layer_adjustment $change_layers $route_adjustment
  global_route
  detailed_route -output_drc $reports/${stage}_drc_keepouts.rpt -top_routing_layer $change_top_layer \
    -droute_end_iter $route_iterations

  # A keep-out overlaps its own clock wire and touches the held wires beside it, which the router
  # counts as violations that the layout will not have. The keep-outs therefore go, and a second
  # pass over the loaded wires gives the report that the stage is judged by.
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  detailed_route -output_drc $reports/${stage}_drc.rpt -top_routing_layer $change_top_layer \
    -droute_end_iter $route_iterations

  set unrouted {}
  dict for {name net} $changed {
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted] > 0} {
    error "metal: the router left [join $unrouted {, }] without wires"
  }

  write_def $out/${stage}_scratch.def
  set lines {}
  foreach name [lsort [dict keys $changed]] {
    lappend lines "routed   $name"
  }
  foreach name [lsort $removed_nets] {
    lappend lines "removed  $name"
  }
  foreach name [lsort [dict keys $rewired]] {
    lappend lines "cell     $name"
  }
  write_lines $changes_list $lines
  write_lines $reports/${stage}_spares.txt $reach
  foreach line $reach {
    puts "metal: $line"
  }

} elseif {$step eq "write"} {
  # ------------------------------------------------------------ spliced design
  # The spliced DEF holds the start's wiring for every net but the changed ones. Only the cells
  # that the change rewired lose their dont_touch.
  read_kit
  read_def $out/$stage.def
  set block [ord::get_db_block]

  set changes [read_lines $changes_list]
  set rewired_cells {}
  set routed_nets {}
  foreach line $changes {
    lassign $line kind name
    switch -- $kind {
      cell   { lappend rewired_cells $name }
      routed { lappend routed_nets $name }
    }
  }
  set kept 0
  foreach name [read_lines $dont_touch_list] {
    if {$name ni $rewired_cells} {
      [$block findInst $name] setDoNotTouch 1
      incr kept
    }
  }

  # ------------------------------------------------------------ layers of the new wires
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set all_layers {}
  set report {}
  foreach name $routed_nets {
    set net [$block findNet $name]
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach box [$via getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        } else {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    lappend all_layers {*}$layers
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend report [format "net      %-48s %-28s %s" $name [join $layers ,] [join [lsort $pins] " "]]
  }
  set all_layers [lsort -unique $all_layers]
  lappend report "layers   [join $all_layers ,]"
  write_lines $reports/${stage}_rewired.txt $report
  foreach line $report {
    puts "metal: $line"
  }

  # ------------------------------------------------------------ clock spacing
  # Least spacing per layer from every new wire to every clock wire, against the clock net's
  # non-default rule on that layer, or the LEF spacing where it has none. Clock shapes are sorted
  # into bins, and only those within spacing_window of a new shape are measured.
  set dbu            [$block getDbUnitsPerMicron]
  set spacing_window [expr {5 * $dbu}]
  set bin_size       $spacing_window

  proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return $boxes
    }
    $::iterator begin $wire
    while {[$::iterator next $::shape]} {
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        set box [$via getBBox]
        set origin_x [expr {[$::shape xMin] - [$box xMin]}]
        set origin_y [expr {[$::shape yMin] - [$box yMin]}]
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend boxes [list [$layer getName] [expr {[$via_box xMin] + $origin_x}] \
              [expr {[$via_box yMin] + $origin_y}] [expr {[$via_box xMax] + $origin_x}] \
              [expr {[$via_box yMax] + $origin_y}]]
          }
        }
      } else {
        lappend boxes [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] \
          [$::shape xMax] [$::shape yMax]]
      }
    }
    return $boxes
  }

  set tech [ord::get_db_tech]
  array unset clock_bin
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $routed_nets} {
      continue
    }
    incr clock_nets
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "LEF" : [$rule getName]}]
    foreach box [wire_boxes $net] {
      lassign $box layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set spacing [$layer getSpacing]
      if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
        set spacing [[$rule getLayerRule $layer] getSpacing]
      }
      set entry [list [$net getName] $rule_name $spacing $x0 $y0 $x1 $y1]
      for {set bin_x [expr {$x0 / $bin_size}]} {$bin_x <= $x1 / $bin_size} {incr bin_x} {
        for {set bin_y [expr {$y0 / $bin_size}]} {$bin_y <= $y1 / $bin_size} {incr bin_y} {
          lappend clock_bin($layer_name,$bin_x,$bin_y) $entry
        }
      }
    }
  }
  if {$clock_nets == 0} {
    error "metal: no clock net in $out/$stage.def, so the clock spacing cannot be measured"
  }

  set new_layers {}
  set shortfalls {}
  foreach name $routed_nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach box [wire_boxes $net] {
      lassign $box layer_name x0 y0 x1 y1
      if {$layer_name ni $new_layers} {
        lappend new_layers $layer_name
      }
      set seen [dict create]
      for {set bin_x [expr {($x0 - $spacing_window) / $bin_size}]} {$bin_x <= ($x1 + $spacing_window) / $bin_size} {incr bin_x} {
        for {set bin_y [expr {($y0 - $spacing_window) / $bin_size}]} {$bin_y <= ($y1 + $spacing_window) / $bin_size} {incr bin_y} {
          if {![info exists clock_bin($layer_name,$bin_x,$bin_y)]} {
            continue
          }
          foreach entry $clock_bin($layer_name,$bin_x,$bin_y) {
            if {[dict exists $seen $entry]} {
              continue
            }
            dict set seen $entry 1
            lassign $entry clock_name rule_name spacing clock_x0 clock_y0 clock_x1 clock_y1
            set gap_x [expr {max(0, $clock_x0 - $x1, $x0 - $clock_x1)}]
            set gap_y [expr {max(0, $clock_y0 - $y1, $y0 - $clock_y1)}]
            set gap [expr {hypot($gap_x, $gap_y)}]
            if {$gap > $spacing_window} {
              continue
            }
            set key $layer_name,$rule_name
            if {![info exists least($key)] || $gap < [lindex $least($key) 0]} {
              set least($key) [list $gap $spacing $clock_name $name]
            }
            if {$gap < $spacing} {
              lappend shortfalls [format "%s %.4f um from %s to %s, rule %.3f um of %s" $layer_name \
                [expr {$gap / $dbu}] $name $clock_name [expr {$spacing / double($dbu)}] $rule_name]
            }
          }
        }
      }
    }
  }

  set report {}
  set rule_names [list LEF {*}[lmap rule [$block getNonDefaultRules] { $rule getName }]]
  foreach layer_name [lsort $new_layers] {
    foreach rule_name $rule_names {
      if {[info exists least($layer_name,$rule_name)]} {
        lassign $least($layer_name,$rule_name) gap spacing clock_name name
        lappend report [format "clock    %-4s %-12s least %6.3f um, rule %5.3f um, %s to %s" $layer_name $rule_name \
          [expr {$gap / $dbu}] [expr {$spacing / double($dbu)}] $name $clock_name]
      } else {
        lappend report [format "clock    %-4s %-12s none within %.1f um" $layer_name $rule_name \
          [expr {$spacing_window / double($dbu)}]]
      }
    }
  }
  if {[llength $new_layers] == 0} {
    error "metal: the changed nets have no wires to measure"
  }
  foreach line [lsort -unique $shortfalls] {
    lappend report "under    $line"
  }
  write_lines $reports/${stage}_clock_spacing.txt $report
  foreach line $report {
    puts "metal: $line"
  }
  if {[llength $shortfalls] > 0} {
    error "metal: clock spacing FAIL, [llength [lsort -unique $shortfalls]] new shapes under a clock net's rule"
  }
  puts "metal: clock spacing PASS, every new wire keeps its rule from $clock_nets clock nets"

  # ------------------------------------------------------------ outputs
  # The netlist leaves out taps and fill, which have no function. The stage report extracts the
  # wires with the kit's resistances, so no extraction is made here.
  write_db $out/$stage.odb
  set physical_cells [list $tap_cell]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isFiller]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $out/$stage.v
  puts "metal: [llength $rewired_cells] cells rewired, $kept cells keep dont_touch"
} else {
  error "metal: METAL_STEP must be list, route or write"
}
