source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage 6_eco

# DATABASE AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# PARASITICS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $view_corners {
  read_spef -corner $corner $out/final.spef
}
# As in the ECO, the SDC finds its reference register for the port budgets on the extracted wires.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_stage final
report_timing_stage final
report_hold_stage final
report_clock_skew -digits 1 > $reports/final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
