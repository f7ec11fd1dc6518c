# islander_eis.limits.toml: the specification's limits for Islander-EIS

kind = "block"
kit = "asap7"

# About 50,000 cells planned; the ceiling is twice that
cells = 100000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry the SoC grid
[routing]
top_layer = "M7"

# IR analysis: macro power estimates
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x21 = 0.8

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode
[[timing.port]]
name = "rd_axi_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_axi_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "imu_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sustained rate on the 45 degree strip: 1.42 output samples per cycle
[[goal]]
figure = "bench_strip45_samples_per_kcycle"
min = 1420

# Outline at RTL freeze: 52% starting utilization, 1.5:1, from the frozen netlist
# (8,710 um2 of cells, 217 um2 of taps, 12,887 um2 of macros; die 255.15 x 171.45 um)
[[goal]]
figure = "die_area_um2"
max = 43750
