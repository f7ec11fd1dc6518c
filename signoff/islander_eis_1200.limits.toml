# islander_eis_1200.limits.toml: the specification's limits for the 1.2 GHz speed grade of Islander-EIS

kind = "block"
kit = "asap7"

# About 55,000 cells at three lanes (release 2.1's synthesis); the ceiling is twice that
cells = 110000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry the SoC grid
[routing]
top_layer = "M7"

# IR analysis: macro power estimates, scaled from 1.06 GHz to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 3.4
macro_mw.fakeram7_64x21 = 0.91

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# Port budgets, functional mode: the same share of the period as at 1.06 GHz
[[timing.port]]
name = "rd_axi_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_axi_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "imu_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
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

# Outline and pins of the base block's slot
[[goal]]
figure = "die_area_um2"
max = 43750
