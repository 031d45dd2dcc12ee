# TOP TIMING ON THE PARTITIONS' VIEWS
# Times the top's final database (build/ltm_top/final.odb and final.spef) at SS and FF on whatever views
# stand in build/ltm_lane/views and build/ltm_grid/views, as the top's flow reads them, and reports the
# worst setup and hold slack, the worst endpoints of each group and the worst setup path into a partition.
# It changes nothing in the database. Usage, from a checkout whose build holds those files:
#   LEVEL=ltm_top NETLIST=build/ltm_top/synth.v SDC=constraints/ltm_top.func.sdc THREADS=4 \
#     openroad -no_init -no_splash -exit scripts/top_on_views.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage final
foreach corner $view_corners {
  read_spef -corner $corner $out/final.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == ltm_lane || ref_name == ltm_grid"] \
  -filter "direction == input"]
report_checks -path_delay max -to $partition_pins -fields {slew cap} -digits 1
report_checks -path_delay min -to $partition_pins -group_path_count 5 -format end
