source flow/lib/kit.tcl
set corner $::env(CORNER)
set source $::env(VIEW_SOURCE)
read_db $out/$source.odb
read_kit_libs [lsort -unique [concat [netlist_vts $::env(NETLIST)] $repair_vts]] $corner
if {$level eq "ltm_top"} {
  source flow/lib/views.tcl
}
set views $out/views
file mkdir $views

# TIMING VIEW CONSTRAINTS
# The driving cells come out because write_timing_model adds the clock port's driver to every arc. The source
# latency comes out because the top's own tree supplies it. For the block's own model the output loads come
# out too, because write_timing_model adds the load again through each arc's load axis (10 ps at SS in r45),
# and so do the port delays, because the derated arcs below are measured from 0 ps at the ports. The
# partitions' views keep both, as signed off and as the top was built on them (r45, r46).
set stripped {set_driving_cell|set_clock_latency -source}
if {$level eq "ltm_top"} {
  append stripped {|set_load|set_input_delay|set_output_delay}
}
set handle [open $::env(SDC)]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $views/$level.views.sdc w]
foreach line $lines {
  if {[regexp "^\\s*($stripped)" $line]} {
    continue
  }
  puts $handle $line
}
close $handle
set_kit_rc
if {$source eq "final"} {
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_sdc $views/$level.views.sdc
  set_propagated_clock [all_clocks]
} elseif {$source ne "4_place"} {
  # A partition with its tree, for a top started before the partition is routed
  set ::clock_tree_built 1
  read_sdc $views/$level.views.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_sdc $views/$level.views.sdc
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# INSERTION
# The mean arrival at the partition's registers from its clk pin, which the top's own branch is delayed to.
set handle [open $views/${level}_$corner.insertion w]
puts $handle [format "mean_insertion_ps %.1f" [mean_clock_arrival clk]]
close $handle

# DERATED ARCS
# The top's model carries the derates and a second library for min analysis. The partitions' views keep
# the arcs as written, because the top's SDC derates their clock-to-output arcs and sign-off reads one
# library per corner. Their setup and hold arcs therefore stay underated. A partition's second library,
# which the top's flow reads for min analysis and sign-off does not, moves only its clock-to-output arcs
# to the earliest arrival (flow/lib/derated_arcs.tcl).
source flow/lib/derated_arcs.tcl
