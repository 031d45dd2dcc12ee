luma_bins,level,cells,buffers,inverters,flops,clock_gates,macros,logic_cells,area_um2
12,ltm_lane,46168,2567,5343,7522,104,5,43591,6123.0
12,ltm_grid,19648,1145,2454,3626,64,8,18493,2606.7
12,ltm_top,37235,2601,8809,6752,348,8,34621,4488.9
16,ltm_lane,49683,2871,5623,8530,112,5,46802,6635.2
16,ltm_grid,19937,1145,2505,3669,64,11,18779,2647.8
16,ltm_top,39762,3268,9274,7194,348,8,36479,4715.1
20,ltm_lane,52737,3026,5796,9542,120,5,49701,7127.4
20,ltm_grid,21045,1269,2599,3894,64,14,19760,2784.2
20,ltm_top,44558,3363,9831,7776,348,8,41181,5287.0
