kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times the workload's power; static drop scales linearly

[power]
macro_mw = { fakeram_256x128 = 3.0 }   # each macro as if accessed every cycle

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.25

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk_axi"]
modes = ["func", "capture", "mbist"]
period_ns = 2.5

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.040]

# PORT BUDGETS
[[timing.port]]
name = ["l1_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ptw_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# GOALS
[[goal]]
figure = "bench_lookups_per_cycle"      # FIGURE lookups_per_cycle, sustained workload run
min = 0.8

[[goal]]
figure = "bench_max_hit_latency_cycles" # FIGURE hit_latency_cycles, worst hit of each run
max = 6

[[goal]]
figure = "macro_area_um2"               # eight 256x128 SRAMs of 16.72 x 84 um
min = 11235

# OUTLINE
# Fixed at RTL freeze: 3:2, with cells, taps and macros at 52% of the core. The routed area of
# the frozen design is 23,674 um2 (12,201 um2 of cells, 237 um2 of taps, 11,236 um2 of macros),
# so the core is about 45,500 um2 and the die, with its 1.08 um margin, about 46,300 um2.
[[goal]]
figure = "die_area_um2"
min = 46000
max = 46600

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515
