# ---------------------------------------------------------------------------
# views.sdc : timing view exceptions for Islander-EIS
# ---------------------------------------------------------------------------
# Appended to the functional constraints for the hand-off timing views only.

# ---------------------------------------------------------------- asynchronous resets
# The resets are asynchronous at the pins, and the block bounds each to its first synchronizer
# stage itself. A view would turn that bound into a setup arc that credits the clock latency, so
# both pins are cut, and the top must not time them against a clock.
set_false_path -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------- scan
# The chain of scan_in[2] starts in the ring_clk segment, so in this mode the pin is held only by
# the clk to ring_clk crossing bound, which no arc of a view can hold. It is cut because scan_en
# is 0 here and the scan inputs carry no data. Block sign-off times it in shift mode.
set_false_path -from [get_ports {scan_in[2]}]
