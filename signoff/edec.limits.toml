kind = "block"
kit = "asap7"
cells = 96000                  # ceiling, twice the planned 48,000 instances

[limits]
ir_drop_pct = 2.5              # per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at 900 MHz (estimates)
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# PORT BUDGETS
[[timing.port]]
name = ["bs_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["pm_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["lat_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_lane_bins_per_cycle"
min = 0.95

# OUTLINE
# Fixed at RTL freeze: die 215.136 x 166.320 um, core 210.816 x 162.000 um,
# 1.3:1 and 53% utilization at the floorplan.
[[goal]]
figure = "die_area_um2"
min = 35781.0
max = 35782.0

[[goal]]
figure = "die_width_um"
min = 215.13
max = 215.14

[[goal]]
figure = "die_height_um"
min = 166.31
max = 166.33
