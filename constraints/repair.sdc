# ---------------------------------------------------------------------------
# repair.sdc : hold margin at the input ports for layout repair
# ---------------------------------------------------------------------------
# Times in ps. Read by the repair stages after the mode constraints, never by sign-off.

# The timing view check allows a view to be pessimistic by a tenth of the block's smallest port
# slack, and the views carry up to 1.34 ps of setup pessimism at SS from their tables. Repair
# therefore keeps 10 ps more hold slack at the functional inputs than at internal pins, by taking
# their earliest arrival that much before the mean clock edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set input_hold_margin 10

set_input_delay {*}$core_edge -min -$input_hold_margin \
  [get_ports -filter "direction == input" {rd_axi_* wr_axi_* imu_* scan_in*}]
set_input_delay {*}$ring_edge -min -$input_hold_margin [get_ports ring_in_*]
