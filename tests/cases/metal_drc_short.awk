# ---------------------------------------------------------------------------
# metal_drc_short.awk : one short on M2 against a held net
# ---------------------------------------------------------------------------
{ print }
END {
  print "violation type: Short"
  print "\tsrcs: net:u_config_registers._0903_ net:u_config_registers._1966_"
  print "\tbbox = ( 48.672, 128.358 ) - ( 48.69, 128.376 ) on Layer M2"
}
