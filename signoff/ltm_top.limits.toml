kind = "block"
kit = "asap7"
cells = 24000                     # twice the planned 12,000 of top logic

[limits]
ir_drop_pct = 2.5                 # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_throughput_gpix_s"     # four lanes at one pixel per cycle
min = 4.25

[[goal]]
figure = "bench_latency_cycles"        # 24 cycles plus one line of 1,936 pixels
max = 1960

[[goal]]
figure = "bench_latency_spread_cycles" # fixed and equal on all lanes
max = 0

[[goal]]
figure = "die_area_um2"                # outline at RTL freeze, 351.162 x 562.140 um, 1.6:1 with 11.88 um channels
min = 196415.0
max = 198389.0
