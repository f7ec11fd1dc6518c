# ---------------------------------------------------------------------------
# hold_estimate.tcl : hold slack per endpoint under one parasitic source
# ---------------------------------------------------------------------------

set stage_input $::env(ESTIMATE_STAGE)
set corners {slow fast}
source flow/setup.tcl
source flow/modes.tcl

# ---------------------------------------------------------------- parasitics
# placement and global_routing are the repair stages' own estimates, extracted reads the stage's
# extraction.
set source $::env(ESTIMATE_SOURCE)
switch $source {
  placement {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $flow_dir/$stage_input.spef
  }
  default {
    error "hold estimate: unknown parasitic source '$source'"
  }
}

# ---------------------------------------------------------------- endpoints
# Every data pin of a register or SRAM with a hold check, its worst slack over both modes at both
# corners.
set table [open $::env(ESTIMATE_TSV).new w]
puts $table "# stage $stage_input"
puts $table "# parasitics $source"
puts $table "endpoint\tslack_ps"
set count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e6} continue
  puts $table "[get_full_name $pin]\t[format %.2f $slack]"
  incr count
}
close $table
file rename -force $::env(ESTIMATE_TSV).new $::env(ESTIMATE_TSV)
puts "hold estimate: $count endpoints of $stage_input under $source parasitics"
