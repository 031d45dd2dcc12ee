name,figure,value
ltm_grid,bench_latency_cycles,1956
ltm_grid,bench_latency_spread_cycles,0
ltm_grid,bench_throughput_gpix_s,4.2508
ltm_grid,cell_area_um2,3293.29
ltm_grid,core_area_um2,16022
ltm_grid,die_area_um2,16180.3
ltm_grid,excepted_endpoints,0
ltm_grid,exceptions,4
ltm_grid,hold_slack_ns,0.003145
ltm_grid,period_ns,0.941
ltm_grid,power_mw,30.5249
ltm_grid,setup_slack_ns,7.5e-05
ltm_grid,synth_cells,18392
ltm_grid,timed_endpoints,16348
ltm_grid,wire_length_um,226659
ltm_lane,bench_latency_cycles,1956
ltm_lane,bench_latency_spread_cycles,0
ltm_lane,bench_throughput_gpix_s,4.2508
ltm_lane,cell_area_um2,7605.03
ltm_lane,core_area_um2,24890.4
ltm_lane,die_area_um2,25076.7
ltm_lane,excepted_endpoints,0
ltm_lane,exceptions,4
ltm_lane,hold_slack_ns,0.003171
ltm_lane,period_ns,0.941
ltm_lane,power_mw,34.3794
ltm_lane,setup_slack_ns,0.008215
ltm_lane,synth_cells,43137
ltm_lane,timed_endpoints,32122
ltm_lane,wire_length_um,323690
ltm_top,bench_latency_cycles,1956
ltm_top,bench_latency_spread_cycles,0
ltm_top,bench_throughput_gpix_s,4.2508
ltm_top,cell_area_um2,6540.79
ltm_top,core_area_um2,196909
ltm_top,die_area_um2,197402
ltm_top,excepted_endpoints,14428
ltm_top,exceptions,20
ltm_top,hold_slack_ns,0.005819
ltm_top,max_delays_ns,15.941
ltm_top,period_ns,0.941
ltm_top,power_mw,195.721
ltm_top,setup_slack_ns,0.013567
ltm_top,synth_cells,32109
ltm_top,timed_endpoints,33815
ltm_top,wire_length_um,727877
