kind = "block"
kit = "asap7"
cells = 36000                     # twice the planned 18,000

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
figure = "die_area_um2"           # outline at RTL freeze, 73.440 x 220.320 um at 52% utilization
min = 16099.0
max = 16261.0
