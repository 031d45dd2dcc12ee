# TREE
# One tree from clk reaches the partitions' clk pins and the top's own sinks. The builder's balancing
# against the partitions' insertion is off, because the top's own branch is delayed by hand below.
set hold_margin 10
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load -no_insertion_delay

# DELAYED BRANCH
# Called once the RAMs hang on the tree. The loads of the highest tree net that splits the partitions'
# pins from the top's own sinks get buffers in front of them, until the top's registers arrive, at SS, no
# later than 10 ps before the mean of each partition's pin arrival plus its own insertion from its view.
proc subtree_has_partition {inst} {
  if {[[$inst getMaster] getName] in $::partition_masters} {
    return 1
  }
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal] && [subtree_has_partition [$iterm getInst]]} {
        return 1
      }
    }
  }
  return 0
}

proc view_insertion {master corner} {
  set handle [open build/$master/views/${master}_$corner.insertion]
  set text [read $handle]
  close $handle
  if {![regexp {mean_insertion_ps ([-0-9.]+)} $text -> value]} {
    error "no insertion figure in the $master $corner view"
  }
  return $value
}

proc pin_arrival {name corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals clk $corner]]
}

proc balance_branches {} {
  set block [ord::get_db_block]
  set net [$block findNet clk]
  while 1 {
    set own {}
    set shared {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[subtree_has_partition [$iterm getInst]]} {
        lappend shared $iterm
      } else {
        lappend own $name
      }
    }
    if {[llength $own] > 0 || [llength $shared] != 1} {
      break
    }
    set inst [[lindex $shared 0] getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
      }
    }
  }
  if {[llength $own] == 0} {
    error "top: no tree net splits the partitions from the top's own sinks"
  }

  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target 0.0
  set partitions 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::partition_masters} {
      set target [expr {$target + [pin_arrival [$inst getName]/clk SS] + [view_insertion $master SS]}]
      incr partitions
    }
  }
  set target [expr {$target / $partitions}]
  set arrival [mean_clock_arrival clk SS]
  set count 0
  set loads $own
  while {$arrival < $target - 10.0 && $count < 60} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name clk_delay
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction == output"]
    set loads [list [file dirname [get_full_name $driver]]/A]
    incr count
    estimate_parasitics -placement
    set arrival [mean_clock_arrival clk SS]
  }
  puts [format "top: %d delay buffers ahead of %d own loads, own registers at %.1f ps, partitions' registers at %.1f ps (SS)" \
    $count [llength $own] $arrival $target]
  if {$arrival < $target - 30.0} {
    error "top: the own branch stays more than 30 ps ahead of the partitions"
  }
}
