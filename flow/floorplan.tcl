# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macro rows, keep-outs, pins and taps
# ---------------------------------------------------------------------------

set stage_input netlist
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- outline
# The core holds standard cells, taps and macros at the starting utilization:
#   core area = (cell area + tap area + macro area) / 0.52, width = 1.5 x height.
# Taps stand about every tap_distance along each row plus one at each row end, so their area
# follows the outline and two passes settle it. At the planned 8,500 um2 of cells, 12,887 um2 of
# macros and some 210 um2 of taps this is 41,500 um2, a core of 250 x 166 um.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area_each [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_area 0.0
foreach pass {1 2} {
  set core_area   [expr {($cell_area + $tap_area + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_area / $core_aspect)}]
  set core_width  [expr {$core_aspect * $core_height}]
  set rows        [expr {round($core_height / $row_height)}]
  set tap_area    [expr {$rows * ($core_width / $tap_distance + 2) * $tap_area_each}]
}
set rows  [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
puts [format "floorplan: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %d rows x %d sites" \
  $cell_area $tap_area $macro_area $rows $sites]

# A block whose outline is fixed keeps its rows and sites whatever the netlist now gives.
if {[info exists core_rows]} {
  set rows  $core_rows
  set sites $core_sites
  puts "floorplan: outline fixed at $rows rows x $sites sites"
}

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# place_macro puts macro pins on M4 tracks, which can move a macro by up to a track pitch, so
# edges meant flush with the core stay that much inside it.
set track_slack [expr {[[[$block getTech] findLayer M4] getPitch] / double($dbu)}]
set core_top   [expr {$core_y1 - $track_slack}]
set core_right [expr {$core_x1 - $track_slack}]

# ---------------------------------------------------------------- macro sizes
set bank [[ord::get_db] findMaster $bank_master]
set bank_w [expr {[$bank getWidth]  / double($dbu)}]
set bank_h [expr {[$bank getHeight] / double($dbu)}]
set tag [[ord::get_db] findMaster $tag_master]
set tag_w [expr {[$tag getWidth]  / double($dbu)}]
set tag_h [expr {[$tag getHeight] / double($dbu)}]

# ---------------------------------------------------------------- bank rows
# Two rows of eight against the east edge, column bank 0 north and column bank 1 south, so a fill
# beat of row bank r lands in one column of the die. Pin edges of the fakeram face west at R0, so
# pairs stand back to back (R0 MY in the north, MX R180 in the south) and each channel between pairs
# sees the pins of both neighbours. Read data leave from the lower 18 um at R0, so the north row
# stays upright and the south row is mirrored: both face the select band between them. The south row
# is flush with the core edge, because a strip of rows under it would be too short for taps.
set pair_w      [expr {2 * $bank_w + $bank_channel}]
set bank_x0     [expr {$core_right - 4 * $pair_w}]
set south_y     $core_y0
set north_y     [expr {$core_top - $bank_h - $strip_gap - $bank_h}]
set band_bottom [expr {$south_y + $bank_h}]
set band_top    $north_y
puts [format "floorplan: bank rows from x %.2f, select band %.2f um high" $bank_x0 [expr {$band_top - $band_bottom}]]

proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {u_bank_r(\d)_c(\d)} [$inst getName] -> row column]} continue
  set pair   [expr {$row / 2}]
  set member [expr {$row % 2}]
  set x [expr {$bank_x0 + $pair * $pair_w + $member * $bank_w}]
  if {$column == 0} {
    place_fixed $inst $x $north_y [lindex {R0 MY} $member]
  } else {
    place_fixed $inst $x $south_y [lindex {MX R180} $member]
  }
  incr banks
}
if {$banks != 16} {
  error "floorplan: found $banks of the 16 tile cache banks"
}

# ---------------------------------------------------------------- north strip
# The output buffers stand flush with the north-east corner under the write port, pins facing west,
# and the tag SRAMs line the north edge above the west end of the bank rows, next to the prefetcher.
set buffers 0
set tags 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master && [regexp {u_outbuf_(\d)} [$inst getName] -> index]} {
    set x [expr {$core_right - $bank_w - (1 - $index) * ($bank_w + $bank_channel)}]
    place_fixed $inst $x [expr {$core_top - $bank_h}] R0
    incr buffers
  } elseif {$master eq $tag_master && [regexp {u_tag_q(\d)} [$inst getName] -> quadrant]} {
    set x [expr {$bank_x0 + $quadrant * ($tag_w + $tag_spacing)}]
    place_fixed $inst $x [expr {$core_top - $tag_h}] R0
    incr tags
  }
}
if {$buffers != 2 || $tags != 4} {
  error "floorplan: found $buffers of 2 output buffers and $tags of 4 tag SRAMs"
}

# ---------------------------------------------------------------- channel keep-outs
# Logic in the channels would take the room that hold repair needs beside the pin edges later, so
# placement may fill them only partly. The keep-outs stop short of the row ends, where the end caps
# stand fixed.
set inset [expr {$macro_halo + 0.5}]
proc channel_keepout {x0 y0 x1 y1} {
  create_blockage -region [list [expr {$x0 + $::inset}] $y0 [expr {$x1 - $::inset}] $y1] \
    -max_density $::channel_density
}
foreach y [list $south_y $north_y] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$bank_x0 + $pair * $pair_w + 2 * $bank_w}]
    channel_keepout $x $y [expr {$x + $bank_channel}] [expr {$y + $bank_h}]
  }
}
set x [expr {$core_right - $bank_w - $bank_channel}]
channel_keepout $x [expr {$core_top - $bank_h}] [expr {$x + $bank_channel}] $core_top

# ---------------------------------------------------------------- pins
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set die_mid_x [expr {($die_x0 + $die_x1) / 2}]

set read_port  {}
set write_port {}
set west_pins  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match rd_axi_* $name]} {
    lappend read_port $name
  } elseif {[string match wr_axi_* $name]} {
    lappend write_port $name
  } elseif {$name ne "clk"} {
    lappend west_pins $name
  }
}

# A block whose pins are fixed by an earlier release takes every signal pin's layer and shape from
# that release's abstract, so that the SoC's wiring to the block stays as it is.
if {[info exists pin_reference]} {
  set lef [open $pin_reference]
  set pin ""
  set placed 0
  while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set layer ""
      }
      USE {
        if {[lindex $words 1] in {POWER GROUND}} {
          set pin ""
        }
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin eq ""} continue
        lassign [lrange $words 1 4] x0 y0 x1 y1
        if {[$block findBTerm $pin] eq "NULL"} {
          error "floorplan: $pin of $pin_reference is not a port of the design"
        }
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
          -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
        set pin ""
      }
    }
  }
  close $lef
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$placed != $signal_ports} {
    error "floorplan: $placed pins placed from $pin_reference, the design has $signal_ports signal ports"
  }
  puts "floorplan: $placed pins placed as in $pin_reference"
} else {
  place_pin -pin_name clk -layer $pin_layer_across -location [list $die_x0 [expr {($die_y0 + $die_y1) / 2}]] \
    -force_to_die_boundary
  set_io_pin_constraint -pin_names $read_port  -region top:[format %.3f $die_x0]-[format %.3f $die_mid_x]
  set_io_pin_constraint -pin_names $write_port -region top:[format %.3f $die_mid_x]-[format %.3f $die_x1]
  set_io_pin_constraint -pin_names $west_pins  -region left:*
  place_pins -hor_layers $pin_layer_across -ver_layers $pin_layer_down
}

# ---------------------------------------------------------------- taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_floorplan
