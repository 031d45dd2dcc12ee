source flow/lib/kit.tcl
set mode $::env(MODE)
set folder $::env(HANDOFF_DIR)

# DESIGN
# The project SDC on the handed-over netlist and SPEF at SS, as sign-off reads it: in OpenROAD, with the
# partitions as blocks by their handed-over abstracts and timing models.
set netlist $folder/$level/$level.v
read_kit_lefs [netlist_vts $netlist]
read_kit_libs [netlist_vts $netlist] SS
if {$level eq "ltm_top"} {
  foreach partition {ltm_lane ltm_grid} {
    read_lef $folder/$partition/$partition.lef
    read_liberty $folder/$partition/${partition}_SS.lib
  }
}
read_verilog $netlist
link_design $level
read_spef $folder/$level/$level.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
puts [format "FIGURE setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
