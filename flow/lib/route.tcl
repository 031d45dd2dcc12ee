source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage 6_grt

source flow/lib/fill_route.tcl
fill_and_route 6_route
