source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage 6_grt

# FILL
# Every row is filled, decaps first, as the kit's deck asks. The fill goes in ahead of the router, since
# decaps added after routing can break spacing to its wires.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/6_route.drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $reports/6_route.antenna.rpt

write_db $out/6_route.odb

# REPORTS
estimate_parasitics -placement
report_stage 6_route
