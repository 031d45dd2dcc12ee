source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage 5_cts
set hold_margin 10

# Lighter than the placer's 0.3: scattered single-track overflow near the line buffers is left to the
# detailed router, which has the full track count.
set_global_routing_layer_adjustment M2-$top_layer 0.15

# GLOBAL ROUTE
file delete -force $reports/6_route.congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/6_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_stage 6_grt
report_hold_stage 6_grt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route.congestion.rpt
global_connect
estimate_parasitics -global_routing
report_timing_stage 6_grt_repair
report_hold_stage 6_grt_repair
write_db $out/6_grt.odb

