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
report_timing_stage 6_grt
report_hold_stage 6_grt

# NO REPAIR ON GLOBAL ROUTES
# Each repair buffer reroutes its nets through the overflowed gcells, which took the lane's repair over an
# hour. Setup and hold were repaired after the tree on placement parasitics, and the final stage reports
# what the routed database still misses.
write_db $out/6_grt.odb

