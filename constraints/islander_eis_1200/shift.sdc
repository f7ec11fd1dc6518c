# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of the 1.2 GHz grade
# ---------------------------------------------------------------------------
# Times in ps, loads in fF.

# ---------------------------------------------------------------- clocks
# The tester drives both clocks from one source in shift, so they are timed as related, and the
# lockup latch between the ring_clk and clk segments of a chain is checked like any other path.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- mode
# Every flop and clock gate follows scan_en in shift.
set_case_analysis 1 [get_ports scan_en]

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

# Every port takes 4 ns of the 10 ns shift period, the functional budgets being far inside it.
set shift_budget 4000

# AXI4 read and write masters
set axi_inputs  [get_ports -filter "direction == input"  {rd_axi_* wr_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]
set_input_delay  {*}$core_edge -max $shift_budget $axi_inputs
set_input_delay  {*}$core_edge -min 0             $axi_inputs
set_output_delay {*}$core_edge -max $shift_budget $axi_outputs
set_output_delay {*}$core_edge -min 0             $axi_outputs

# IMU stream
set imu_inputs  [get_ports -filter "direction == input"  imu_*]
set imu_outputs [get_ports -filter "direction == output" imu_*]
set_input_delay  {*}$core_edge -max $shift_budget $imu_inputs
set_input_delay  {*}$core_edge -min 0             $imu_inputs
set_output_delay {*}$core_edge -max $shift_budget $imu_outputs
set_output_delay {*}$core_edge -min 0             $imu_outputs

# Register ring
set_input_delay  {*}$ring_edge -max $shift_budget [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -min 0             [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max $shift_budget [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0             [get_ports ring_out_*]

# Scan chains
set_input_delay  {*}$core_edge -max $shift_budget [get_ports scan_in*]
set_input_delay  {*}$core_edge -min 0             [get_ports scan_in*]
set_output_delay {*}$core_edge -max $shift_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0             [get_ports scan_out*]

# ---------------------------------------------------------------- asynchronous resets
# rst_n and ring_rst_n are asynchronous at the pin and enter two-flop synchronizers. Each takes a
# zero delay at its own clock, and only its delay to the first stage is bounded, to one core period.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers take the reset pins at any phase, so there is no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
