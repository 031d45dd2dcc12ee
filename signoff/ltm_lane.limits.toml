kind = "block"
kit = "asap7"
cells = 44000                     # twice the planned 22,000

[limits]
ir_drop_pct = 0.5                 # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# GOALS
[[goal]]
figure = "macro_area_um2"         # four 256x128 line buffers and one 128x64 two-port accumulator
min = 5898.0

[[goal]]
figure = "die_area_um2"           # outline at RTL freeze, 241.866 x 103.680 um at 52% utilization
min = 24951.0
max = 25202.0
