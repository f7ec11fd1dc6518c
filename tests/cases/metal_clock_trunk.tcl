# ---------------------------------------------------------------------------
# metal_clock_trunk.tcl : base nets rerouted beside the clock trunk
# ---------------------------------------------------------------------------

# Each net runs next to a trunk net of clock_trunk near y 74 um and is routed again with its own
# pins, so that its new wires pass the trunk.
set rewiring {
  {connect rebuffer5724/A                    net5715}
  {connect u_tile_cache._06723_/B            u_tile_cache._03657_}
  {connect u_tile_cache.wait_code\[1\]$_DFFE_PP_/SI net7156}
  {connect rebuffer2927/A                    u_tile_cache._01564_}
  {connect u_tile_cache.bank_address\[4\]$_DFFE_PP_/D net3215}
}

set rewiring_top_layer M5
