source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
set stage $::env(STAGE)

if {$stage eq "3_scan"} {
  read_stage 2_pdn
} else {
  read_stage 3_scan
}
if {$level eq "ltm_top"} {
  source flow/lib/views.tcl
}
read_sdc $::env(SDC)
set_kit_rc

# Routing layers are the level's own, for the placer's congestion estimate and for the route.
set top_layer [floorplan_setting top_routing_layer]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.3

if {$stage eq "3_scan"} {
  # SCAN
  # A first placement gives the flops their places, then the chains are stitched by location.
  global_placement -routability_driven -density [floorplan_setting placement_density] -skip_io
  stitch_scan_chains [floorplan_setting scan_chains] $reports/scan_chains.rpt [expr {$level eq "ltm_top"}]
  write_db $out/3_scan.odb
  estimate_parasitics -placement
  report_stage 3_scan
  report_timing_stage 3_scan
  exit
}

# PLACEMENT
check_constraints 4_place
global_placement -timing_driven -routability_driven -incremental -density [floorplan_setting placement_density] \
  -skip_io
if {$level eq "ltm_top"} {
  source flow/ltm_top/place.tcl
  place_constant_outputs
  remove_fences
}
estimate_parasitics -placement

# REPAIR
# Case analysis makes scan_en a constant, and repair leaves constant nets alone. The case analysis is
# lifted while repair builds the scan enable's buffer tree, and put back as the functional mode has it.
# Port buffers are BUFx6f, since from a BUFx2 the lane's configuration inputs, which run under the RAMs to
# logic 100 um away, reached 205 ps of slew at global route, and from a BUFx2 and a hold buffer cfg_height
# missed setup by 128 ps in the lane's r28 sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx6f_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair buffers and sizes the long nets that repair_design leaves alone, such as a hardened block's
# output driving another block across the top.
repair_timing -setup -skip_gate_cloning
detailed_placement
check_placement -verbose

# REPORTS
# Repair buffers join the supplies through the rules stored with the grid.
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/place_$net.rpt
}
estimate_parasitics -placement
report_stage 4_place
report_timing_stage 4_place
write_db $out/4_place.odb

# CONGESTION
# A short global route gives the estimate. Ten rip-up rounds settle the overflow count well enough, and the
# default fifty take most of the stage's time. The clock nets have no tree yet, and their thousand-sink
# stars overran the router's edge counters (GRT-0229), so they are marked special and left out. The
# database is already written.
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      $net setSpecial
      break
    }
  }
}
file delete -force $reports/4_place.congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/4_place.congestion.rpt \
  -verbose
report_congestion 4_place
