# TREE
# The tree builder makes only the top's own trees. With the partitions' clk pins among its sinks, or with
# its insertion delay balancing on, it left the parasitics in a state that every later estimate and
# insert_buffer refused (EST-0104), and so did an insert_buffer after a pin was connected by odb. The trunk
# to the partitions and the banks' clock buffers are therefore made in odb, and the resizer's commands run
# only after a fresh estimate.
set hold_margin 10
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_net [$block findNet clk]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set trunk_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $clk_net} {
      error "top: [$inst getName]/clk is not on clk"
    }
    $iterm disconnect
    lappend trunk_pins $iterm
  }
}
if {[llength $trunk_pins] != 5} {
  error "top: [llength $trunk_pins] partition clock pins on clk, 5 expected"
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load -no_insertion_delay

# A buffer placed at x, y in um, from net input to net output. Its name must differ from every net's, or
# the written netlist declares one name twice.
proc add_buffer {name x y input output} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# TRUNK
# A root buffer just inside the clk pin and a buffer beside each partition pin. Repeaters on the long nets
# between them come after the estimate. A root at the middle of the five pins put 304 ps on the trunk
# against the 225 ps allowed, since the pin and the lanes lie on the west side.
set port_box [[$block findBTerm clk] getBBox]
set die [$block getDieArea]
set root_x [expr {([$port_box xMin] - [$die xMin] < [$die xMax] - [$port_box xMax] ? [$port_box xMax] + 3 * $dbu : [$port_box xMin] - 3 * $dbu) / double($dbu)}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set trunk_net [odb::dbNet_create $block clk_trunk]
add_buffer clk_trunk_root $root_x $root_y $clk_net $trunk_net
set names {}
foreach iterm $trunk_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set outside [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
  set pin_net [odb::dbNet_create $block clk_pin_net_[$inst getName]]
  add_buffer clk_pin_[$inst getName] [expr {$x / double($dbu)}] [expr {$outside / double($dbu)}] $trunk_net $pin_net
  $iterm connect $pin_net
  lappend names [$inst getName]/clk
}

# BANKS
# Each bank's clock pin gets a buffer of its own beside it, fed from the net above the nearest leaf of the
# own tree, as in the partitions. The list is emptied so that the common step leaves them alone.
proc own_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clk_trunk* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

set bank 0
foreach entry $ram_clock_pins {
  lassign $entry iterm name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_distance inf
  foreach leaf [own_leaves [$block findNet $name]] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set feed [[[$driver getInst] findITerm A] getNet]
        }
      }
    }
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  set bank_net [odb::dbNet_create $block clk_bank_net_$bank]
  add_buffer clk_bank_$bank [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}] $feed $bank_net
  $iterm connect $bank_net
  incr bank
}
set ram_clock_pins {}
puts "top: $bank bank clock pins hung on the own tree"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement

# BALANCE
# Called once the RAMs hang on the own tree. Buffers go in ahead of the early partitions' pin buffers until every pin arrives within 10 ps of the
# latest at SS. Then the top's own branch is delayed until its registers arrive no earlier than 10 ps
# before the mean of each partition's pin arrival plus its own insertion from its view.
proc view_insertion {master corner} {
  set handle [open build/$master/views/${master}_$corner.insertion]
  set text [read $handle]
  close $handle
  if {![regexp {mean_insertion_ps ([-0-9.]+)} $text -> value]} {
    error "no insertion figure in the $master $corner view"
  }
  return $value
}

proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  if {![dict exists $arrivals clk SS]} {
    error "top: no SS arrival of clk at $name ($arrivals)"
  }
  return [sta::time_sta_ui [dict get $arrivals clk SS]]
}

proc driver_pin {load} {
  set net [get_nets -of_objects [get_pins $load]]
  return [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
}

# Whether a clock net's load leads, through buffers, to a partition
proc on_trunk {inst} {
  set master [[$inst getMaster] getName]
  if {$master in $::partition_masters} {
    return 1
  }
  if {![string match BUF* $master]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal] && [on_trunk [$iterm getInst]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Buffers in front of the loads until the measure reaches the target, at most 60
proc delay_until {loads measure target} {
  set count 0
  while {[eval $measure] < $target - 10.0 && $count < 60} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name clk_delay -net_name clk_delay_net
    set loads [list [file dirname [driver_pin [lindex $loads 0]]]/A]
    incr count
    estimate_parasitics -placement
  }
  return $count
}

proc balance_branches {} {
  global names
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set latest 0.0
  foreach name $names {
    set latest [expr {max($latest, [pin_arrival $name])}]
  }
  foreach name $names {
    set pin_buffer [file dirname [driver_pin $name]]
    set added [delay_until [list $pin_buffer/A] [list pin_arrival $name] $latest]
    puts [format "top: %s at %.1f ps after %d delay buffers" $name [pin_arrival $name] $added]
  }

  set target 0.0
  foreach name $names {
    set master [[[[ord::get_db_block] findInst [file dirname $name]] getMaster] getName]
    set target [expr {$target + [pin_arrival $name] + [view_insertion $master SS]}]
  }
  set target [expr {$target / 5.0}]
  # The repeaters ahead of the split are shared, so the split is found below them.
  set net [[ord::get_db_block] findNet clk]
  while 1 {
    set own_loads {}
    set shared {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[on_trunk [$iterm getInst]]} {
        lappend shared [$iterm getInst]
      } else {
        lappend own_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $own_loads] > 0 || [llength $shared] != 1 || [string match clk_trunk* [[lindex $shared 0] getName]]} {
      break
    }
    set net [[[lindex $shared 0] findITerm Y] getNet]
  }
  if {[llength $own_loads] == 0} {
    error "top: no clock net splits the trunk from the top's own tree"
  }
  set added [delay_until $own_loads {mean_clock_arrival clk SS} $target]
  set own [mean_clock_arrival clk SS]
  puts [format "top: %d delay buffers on the own branch, own registers at %.1f ps, partitions' registers at %.1f ps (SS)" \
    $added $own $target]
  if {$own < $target - 30.0} {
    error "top: the own branch stays more than 30 ps ahead of the partitions"
  }
}
