source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage 6_route
set block [ord::get_db_block]

# PARASITICS
# Repair works on the routed wires, extracted as the final stage does, at both corners.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
file mkdir $out/eco
write_spef $out/eco/6_route.spef
foreach corner $view_corners {
  read_spef -corner $corner $out/eco/6_route.spef
}
report_timing_stage 6_eco_before
report_hold_stage 6_eco_before

# STATE BEFORE
# Each cell's master and place, and each net's pins, so that only what repair changes is routed again.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# The global router gets the same layer adjustment as in the global-route stage, and may leave the same
# single-track overflow at the RAMs' pin edges; without both it stopped with GRT-0232 on the lane.
remove_fillers
set cells_before [cell_state]
set nets_before [net_state]
set_global_routing_layer_adjustment M2-$top_layer 0.15
global_route -start_incremental -allow_congestion

# REPAIR
# Hold is repaired with scan_en and test_mode free, as after the tree, and with a smaller margin, since the
# parasitics are now the extracted ones. Setup keeps 15 ps, since routing again from new guides moved the
# grid's worst path from -4.3 to -10.3 ps, and slew keeps 20%, which the grid's 11 misses of up to 41 ps
# after that route need.
# Setup repair stops after 100 moves, since the lane's scan_out[0] path, which no move can mend, kept it
# busy for most of an hour.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_gate_cloning -setup_margin 15 -max_iterations 100
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_gate_cloning -setup_margin 15 -max_iterations 100

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Nets whose pins changed, or whose cells moved or changed size, are counted for the log. The router
# crashed (signal 11) on a routed lane with only those nets' wires taken off, so every signal wire goes
# and the router works from the new guides.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set changed_cells $name 1
  }
}
set nets_after [net_state]
set changed_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  incr changed_nets $changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "6_eco: [dict size $changed_cells] cells new, moved or resized, $changed_nets nets changed"

# ROUTE
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_eco.congestion.rpt
source flow/lib/fill_route.tcl
fill_and_route 6_eco
