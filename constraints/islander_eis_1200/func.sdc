# ---------------------------------------------------------------------------
# func.sdc : functional mode constraints of the 1.2 GHz grade
# ---------------------------------------------------------------------------
# Times in ps, loads in fF.

# ---------------------------------------------------------------- clocks
create_clock -name clk      -period 833   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views exist only at the typical corner, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x21]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# AXI4 read and write masters
set axi_inputs  [get_ports -filter "direction == input"  {rd_axi_* wr_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]
set_input_delay  {*}$core_edge -max 375 $axi_inputs
set_input_delay  {*}$core_edge -min 0   $axi_inputs
set_output_delay {*}$core_edge -max 375 $axi_outputs
set_output_delay {*}$core_edge -min 0   $axi_outputs

# IMU stream
set imu_inputs  [get_ports -filter "direction == input"  imu_*]
set imu_outputs [get_ports -filter "direction == output" imu_*]
set_input_delay  {*}$core_edge -max 415 $imu_inputs
set_input_delay  {*}$core_edge -min 0   $imu_inputs
set_output_delay {*}$core_edge -max 415 $imu_outputs
set_output_delay {*}$core_edge -min 0   $imu_outputs

# Register ring
set_input_delay  {*}$ring_edge -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out_*]

# Scan chains, idle in this mode but still timed
set_input_delay  {*}$core_edge -max 333 [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_in*]
set_output_delay {*}$core_edge -max 333 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------- asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pin and enter two-flop synchronizers. Each takes a
# zero delay at its own clock, and only its delay to the first stage is bounded, to one core period.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers take the reset pins at any phase, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ---------------------------------------------------------------- clk and ring_clk crossings
# The ring request, its address and data, the answer and the stretched core reset cross by a four-phase
# handshake behind sync_2ff stages, with the data held stable. One core period bounds every crossing,
# well inside the synchronizers' two cycles.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same handshake, answer and reset state towards the ring node.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so hold across the handshake has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same, towards the ring node.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
