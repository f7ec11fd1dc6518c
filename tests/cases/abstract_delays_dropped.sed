# ---------------------------------------------------------------------------
# abstract_delays_dropped.sed : external delays of two untimed ports removed
# ---------------------------------------------------------------------------
/^set_input_delay .*\[get_ports {rd_axi_rid\[0\]}\]$/ d
/^set_output_delay .*\[get_ports {rd_axi_arid\[0\]}\]$/ d
