source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage 5_cts

# Lighter than the placer's 0.3. The only overflow left is single tracks in the gcells at the line
# buffers' pin edges, which the RAMs half cover (capacity 0 in the report), so it is let through to the
# detailed router, which reaches the pins on their tracks. The overflow is reported with the stage.
set_global_routing_layer_adjustment M2-$top_layer 0.15

# GLOBAL ROUTE
file delete -force $reports/6_grt.congestion.rpt
global_route -congestion_iterations 20 -congestion_report_file $reports/6_grt.congestion.rpt -verbose \
  -allow_congestion
report_congestion 6_grt
estimate_parasitics -global_routing
report_timing_stage 6_grt_before
report_hold_stage 6_grt_before

# SETUP REPAIR
# Sizing and threshold swaps only, on the live global routes, so that every changed net is routed again
# before it is timed. Nets under the RAMs detour by up to 100 um, which placement estimates never show.
# New buffers are left out here: routed at once they stopped the maze router (GRT-0183) at a RAM's pin
# edge, and estimated instead they came out up to 900 ps worse once routed.
# The top has no RAM walls, and its long nets between partitions, which reached 2 ns of slew at global
# route, are buffered here as well. On a trial of r26's top, sizing alone left the refill queue's paths at
# -168 ps.
# The top's slew repair runs with scan_en and test_mode free, as at placement: under case analysis it left
# the scan enable tree alone, and with the APB block in its own fence 731 scan enable pins read up to 427 ps
# on the global routes (r37 trial).
if {$level eq "ltm_top"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -skip_gate_cloning -setup_margin 20 -max_iterations 200
} else {
  repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin 20 -max_iterations 200
}
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion

# HOLD REPAIR
# On the global routes read back as SPEF, with scan_en and test_mode free as after the tree. Hold buffers sit
# beside their loads, so the placement estimate of their short nets holds once they are routed. On the lane
# a 5 ps margin left -4.5 ps after the incremental route, hence 10.
file mkdir $out/grt
estimate_parasitics -global_routing -spef_file $out/grt/6_grt.spef
estimate_parasitics -placement
foreach corner $view_corners {
  read_spef -corner $corner $out/grt/6_grt_$corner.spef
}
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_timing_stage 6_grt
report_hold_stage 6_grt
write_db $out/6_grt.odb
