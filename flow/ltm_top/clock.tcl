# TREE
# The tree builder makes only the top's own trees. With the partitions' clk pins among its sinks, or with
# its insertion delay balancing on, it left the parasitics in a state that every later estimate and
# insert_buffer refused (EST-0104), and so did an insert_buffer after a pin was connected by odb. The trunk
# to the partitions and the banks' clock buffers are therefore made in odb, and the resizer's commands run
# only after a fresh estimate.
set hold_margin 10
set_wire_rc -clock -layers {M6 M7}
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
# A root buffer just inside the clk pin drives a hub on the spine, level with the lanes' clock pins, in the
# gap between bank pairs nearest them. The hub drives one branch buffer for each partition and the root of
# the top's own tree, which so shares the root and the hub with the trunk. The branches to lanes 1 and 2
# cross the channels beside the spine, those to lanes 0 and 3 start at the spine's edges and cross lanes 1
# and 2 on M7, where no buffer can stand, and the grid's runs east along the spine. A buffer beside each
# partition pin ends each branch.
set port_box [[$block findBTerm clk] getBBox]
set die [$block getDieArea]
set root_x [expr {([$port_box xMin] - [$die xMin] < [$die xMax] - [$port_box xMax] ? [$port_box xMax] + 3 * $dbu : [$port_box xMin] - 3 * $dbu) / double($dbu)}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set lane_pin_x {}
foreach iterm $trunk_pins {
  if {[[[$iterm getInst] getMaster] getName] eq "ltm_lane"} {
    lappend lane_pin_x [lindex [$iterm getAvgXY] 1]
  }
}
set target_x [expr {[tcl::mathop::+ {*}$lane_pin_x] / double([llength $lane_pin_x]) / $dbu}]
set spine_top [expr {[[[$block findInst u_lane1] getBBox] yMin] / double($dbu)}]
set spine_bottom [expr {[[[$block findInst u_lane2] getBBox] yMax] / double($dbu)}]
set hub_y [expr {($spine_top + $spine_bottom) / 2.0}]

# Free stretches of the spine's middle row between the banks and their keep-outs
set block_keepout [floorplan_setting block_keepout]
set core [$block getCoreArea]
set free [list [list [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) > $hub_y || [$box yMax] / double($dbu) < $hub_y} {
    continue
  }
  set low [expr {[$box xMin] / double($dbu) - [lindex $block_keepout 0]}]
  set high [expr {[$box xMax] / double($dbu) + [lindex $block_keepout 0]}]
  set remaining {}
  foreach stretch $free {
    lassign $stretch from to
    if {$high <= $from || $low >= $to} {
      lappend remaining $stretch
      continue
    }
    if {$low > $from} {
      lappend remaining [list $from $low]
    }
    if {$high < $to} {
      lappend remaining [list $high $to]
    }
  }
  set free $remaining
}
set best inf
foreach stretch $free {
  lassign $stretch from to
  if {$to - $from < 12.0} {
    continue
  }
  set distance [expr {abs(($from + $to) / 2.0 - $target_x)}]
  if {$distance < $best} {
    set best $distance
    set hub_x [expr {$from + 1.0}]
  }
}
if {$best == inf} {
  error "top: no stretch of 12 um on the spine's middle row for the trunk's hub"
}

set trunk_net [odb::dbNet_create $block clk_trunk]
add_buffer clk_trunk_root $root_x $root_y $clk_net $trunk_net
set hub_net [odb::dbNet_create $block clk_hub_net]
add_buffer clk_trunk_hub $hub_x $hub_y $trunk_net $hub_net
# The own tree's root buffers stand beside the hub, so that the hub's net stays short. Left where the tree
# builder put them, on the frozen outline they made that net long enough for a repeater, which then took
# the own tree behind it with the branches (r39).
foreach iterm [$clk_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clk_trunk_root"} {
    $iterm disconnect
    $iterm connect $hub_net
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setLocation [expr {round(($hub_x + 12.0) * $dbu)}] [expr {round($hub_y * $dbu)}]
    }
  }
}

set names {}
foreach iterm $trunk_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set outside [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
  switch $name {
    u_lane0 { set branch_y [expr {$spine_top - 12.0}] }
    u_lane3 { set branch_y [expr {$spine_bottom + 12.0}] }
    default { set branch_y $hub_y }
  }
  set branch_net [odb::dbNet_create $block clk_branch_net_$name]
  add_buffer clk_branch_$name [expr {$hub_x + 2.0 + 2.0 * [llength $names]}] $branch_y $hub_net $branch_net
  set pin_net [odb::dbNet_create $block clk_pin_net_$name]
  add_buffer clk_pin_$name [expr {$x / double($dbu)}] [expr {$outside / double($dbu)}] $branch_net $pin_net
  $iterm connect $pin_net
  lappend names $name/clk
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
      if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^clk_(trunk|branch)} [$inst getName]]} {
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
  foreach leaf [own_leaves $hub_net] {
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

# The branches across lanes 1 and 2 are about 130 um long and must not get a repeater over a lane.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 135
estimate_parasitics -placement

# LONG LEAVES
# A few leaves reach registers over 40 um from their buffer, such as those of u_config's geometry gate,
# whose registers stand beside the lanes' configuration pins. Their far sinks reached 248 ps of clock slew
# at TT against 60 ps (r32). Registers over 40 um from their leaf's buffer get a BUFx4 of their own at
# their centre. Hung on the leaf's net, that buffer is one level more than their leaf mates have, and its
# registers were the latest own sinks, up to 88 ps after the own registers' mean at SS on placement
# estimates, which sets the block's insertion and skew. So the far buffer is also tried on the net that
# feeds the leaf's buffer, where it takes the leaf buffer's place in the far registers' path, and it stays
# on the feed whose far registers arrive nearer their leaf mates at SS, within the 90 ps load slew bound of
# the gate moves below.
set far_limit [expr {40 * $dbu}]
set far_slew_limit 90.0
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc mean_arrival_ss {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {[dict exists $arrivals clk SS]} {
      set total [expr {$total + [sta::time_sta_ui [dict get $arrivals clk SS]]}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set long_leaves {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  set mates {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    } else {
      lappend mates "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set index [llength $long_leaves]
  set far_net [odb::dbNet_create $block clk_far_net_$index]
  set buffer [odb::dbInst_create $block $far_master clk_far_$index]
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  set far_pins {}
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
    lappend far_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_buffer [$driver getInst]
  set feed NULL
  if {[string match BUF* [[$leaf_buffer getMaster] getName]] && ![regexp {^clk_} [$leaf_buffer getName]]} {
    set feed [[$leaf_buffer findITerm A] getNet]
  }
  lappend long_leaves [list $net $feed $buffer $far_pins $mates]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each far buffer on its leaf's net, then on the feed, one at a time
set on_feed 0
foreach leaf $long_leaves {
  lassign $leaf net feed buffer far_pins mates
  if {$feed eq "NULL" || [llength $mates] == 0} {
    continue
  }
  set target [mean_arrival_ss $mates]
  set leaf_error [expr {abs([mean_arrival_ss $far_pins] - $target)}]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
  estimate_parasitics -placement
  set feed_error [expr {abs([mean_arrival_ss $far_pins] - $target)}]
  set feed_slew [worst_load_slew $feed]
  if {$feed_error < $leaf_error && $feed_slew <= $far_slew_limit} {
    incr on_feed
    puts [format "top: far registers of %s on its feed %s, %.1f ps from their leaf mates at SS, not %.1f" \
      [$net getName] [$feed getName] $feed_error $leaf_error]
  } else {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
  }
}
puts "top: [llength $long_leaves] clock leaves with far registers given a buffer at them, $on_feed of them on the leaf's feed"

# GATED BRANCHES
# The tree builder gives each gated branch its own subtree below the gate and counts the gate as a leaf, so
# the registers behind the crossbar's and the write path's gates arrive up to 150 ps after the rest, and
# the shift paths into them need hundreds of hold buffers. A gate whose registers arrive more than 25 ps
# after the own tree's mean at SS is moved up the tree, one buffer level at a time, while that helps.
# Every buffer of the own tree counts as a level, the long-leaf buffers above included: in r37 the moves
# stopped at those, and two crossbar readers' registers arrived 100 and 236 ps after the mean at SS
# (u_refill/u_crossbar/g_reader[3], 765.1 ps against 528.7 ps after the tree). A buffer left with no
# load by a move is removed.
# A move is kept only while every load of the net it joins stays within 90 ps of slew at SS on placement
# estimates, 1.5 times the 60 ps that sign-off allows a register's clock pin at TT. Without that bound, on
# the taller spine of the frozen outline, 84 moves hung 31 of u_config's gates on one BUFx8 whose net spans
# 68 x 61 um, and its gates' clock pins read 506 ps of slew in sign-off, with port skew 93.7 ps at SS (r40).
set gate_move_slew_limit $far_slew_limit

proc gated_registers {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set own_mean [mean_clock_arrival clk SS]
set lifted 0
set bounded 0
set vacated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set sinks [gated_registers $gated_net]
  if {[llength $sinks] == 0} {
    continue
  }
  set late [expr {[mean_arrival_ss $sinks] - $own_mean}]
  set moves 0
  while {$late > 25.0 && $moves < 6} {
    set net [$clock_pin getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
        || [regexp {^clk_(trunk|branch|pin)} [$driver getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend vacated [$net getName]
    estimate_parasitics -placement
    set new_late [expr {[mean_arrival_ss $sinks] - $own_mean}]
    set parent_slew [worst_load_slew $parent]
    if {$parent_slew > $gate_move_slew_limit} {
      incr bounded
    }
    if {$new_late >= $late || $parent_slew > $gate_move_slew_limit} {
      $clock_pin disconnect
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set late $new_late
    incr moves
    incr lifted
  }
}
set removed 0
while {[llength $vacated] > 0} {
  set net [$block findNet [lindex $vacated 0]]
  set vacated [lrange $vacated 1 end]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend vacated [$input getName]
  }
  incr removed
}
estimate_parasitics -placement
puts [format "top: %d gate moves up the own tree, %d refused by the slew bound, %d buffers left without load removed, own mean %.1f ps at SS" \
  $lifted $bounded $removed $own_mean]

# LATE REGISTERS
# The own registers that arrive last set the block's insertion delay and skew: after the moves above, on
# placement estimates, registers of a crossbar slot arrived 58 ps after the own registers' mean at SS,
# behind an own-tree buffer whose 14 loads saw 99 ps of slew and a gated subtree of three levels. While the
# latest own register arrives more than 40 ps after that mean, the buffer on its clock path whose loads see
# the most slew takes the next drive of the tree's ladder, and keeps it only if that register then arrives
# earlier; at most 12 times. The trunk, the branches and the delay buffers are left alone.
set late_limit 40.0
set tree_ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc latest_own_register {} {
  sta::worst_slack_cmd max
  set latest {"" -inf}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::partition_masters} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals clk SS]} {
      set arrival [sta::time_sta_ui [dict get $arrivals clk SS]]
      if {$arrival > [lindex $latest 1]} {
        set latest [list [get_full_name $pin] $arrival]
      }
    }
  }
  return $latest
}

# Buffers of the own tree on the clock path of a register pin, leaf first, through clock gates
proc own_path_buffers {pin} {
  set buffers {}
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [regexp {^clk_(trunk|branch|pin|delay|bank)} [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      lappend buffers $driver
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

set own_mean_now [mean_clock_arrival clk SS]
set upsized 0
lassign [latest_own_register] latest_pin latest_arrival
set late_start [expr {$latest_arrival - $own_mean_now}]
while {$upsized < 12 && $latest_arrival - $own_mean_now > $late_limit} {
  set best NULL
  set best_slew -1.0
  foreach buffer [own_path_buffers $latest_pin] {
    set step [lsearch -exact $tree_ladder [[$buffer getMaster] getName]]
    if {$step < 0 || $step + 1 >= [llength $tree_ladder]} {
      continue
    }
    set slew [worst_load_slew [[$buffer findITerm Y] getNet]]
    if {$slew > $best_slew} {
      set best $buffer
      set best_slew $slew
    }
  }
  if {$best eq "NULL"} {
    break
  }
  set old_master [$best getMaster]
  set next [lindex $tree_ladder [expr {[lsearch -exact $tree_ladder [$old_master getName]] + 1}]]
  $best swapMaster [[ord::get_db] findMaster $next]
  estimate_parasitics -placement
  lassign [latest_own_register] new_pin new_arrival
  set own_mean_now [mean_clock_arrival clk SS]
  if {$new_arrival >= $latest_arrival - 0.5} {
    $best swapMaster $old_master
    estimate_parasitics -placement
    break
  }
  puts [format "top: %s from %s to %s, latest own register %s at %.1f ps, was %.1f ps" [$best getName] \
    [$old_master getName] $next $new_pin $new_arrival $latest_arrival]
  set latest_pin $new_pin
  set latest_arrival $new_arrival
  incr upsized
}
puts [format "top: %d own tree buffers took a larger drive, latest own register %.1f ps after the mean at SS, was %.1f" \
  $upsized [expr {$latest_arrival - $own_mean_now}] $late_start]

# BALANCE
# Called once the RAMs hang on the own tree. A partition's registers see its pin arrival plus the insertion
# that its view records. Buffers go in ahead of the early pins until every partition's registers arrive
# within 10 ps of the latest at SS, so the grid's pin, with its shorter tree, arrives later than the lanes'.
# Then the top's own branch is delayed until its registers arrive with the lanes', where the paths that
# need hold margin begin and end.
proc view_insertion {master corner} {
  set handle [open build/$master/views/${master}_$corner.insertion]
  set text [read $handle]
  close $handle
  if {![regexp {mean_insertion_ps ([-0-9.]+)} $text -> value]} {
    error "no insertion figure in the $master $corner view"
  }
  return $value
}

# Arrival of clk at a pin, at SS and FF
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  set result {}
  foreach corner {SS FF} {
    if {![dict exists $arrivals clk $corner]} {
      error "top: no $corner arrival of clk at $name ($arrivals)"
    }
    lappend result [sta::time_sta_ui [dict get $arrivals clk $corner]]
  }
  return $result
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

# Buffers in front of the loads while the next one brings the measure nearer its target at both SS and FF,
# judged by the step the last one made, at most 60. The first goes in whenever SS is 10 ps short.
proc delay_until {loads measure target} {
  lassign $target target_ss target_ff
  lassign [eval $measure] ss ff
  set step_ss 0.0
  set step_ff 0.0
  set count 0
  while {$count < 60 && $ss < $target_ss - 10.0} {
    set error [expr {max(abs($target_ss - $ss), abs($target_ff - $ff))}]
    set next [expr {max(abs($target_ss - $ss - $step_ss), abs($target_ff - $ff - $step_ff))}]
    if {$count > 0 && $next >= $error} {
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name clk_delay -net_name clk_delay_net
    set loads [list [file dirname [driver_pin [lindex $loads 0]]]/A]
    incr count
    estimate_parasitics -placement
    lassign [eval $measure] new_ss new_ff
    set step_ss [expr {$new_ss - $ss}]
    set step_ff [expr {$new_ff - $ff}]
    set ss $new_ss
    set ff $new_ff
  }
  return $count
}

proc register_arrival {name} {
  lassign [pin_arrival $name] ss ff
  return [list [expr {$ss + [dict get $::insertion $name SS]}] [expr {$ff + [dict get $::insertion $name FF]}]]
}

proc own_arrival {} {
  return [list [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
}

proc balance_branches {} {
  global names
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set ::insertion {}
  foreach name $names {
    set master [[[[ord::get_db_block] findInst [file dirname $name]] getMaster] getName]
    foreach corner {SS FF} {
      dict set ::insertion $name $corner [view_insertion $master $corner]
    }
  }

  # The partition whose registers arrive last at SS sets the target at both corners.
  set latest {0.0 0.0}
  foreach name $names {
    set arrival [register_arrival $name]
    if {[lindex $arrival 0] > [lindex $latest 0]} {
      set latest $arrival
    }
  }
  foreach name $names {
    set pin_buffer [file dirname [driver_pin $name]]
    set added [delay_until [list $pin_buffer/A] [list register_arrival $name] $latest]
    puts [format "top: %s pin at %.1f / %.1f ps, registers at %.1f / %.1f ps (SS / FF), after %d delay buffers" \
      $name {*}[pin_arrival $name] {*}[register_arrival $name] $added]
  }

  set target {0.0 0.0}
  set lanes 0
  foreach name $names {
    if {[string match u_lane* $name]} {
      lassign [register_arrival $name] ss ff
      set target [list [expr {[lindex $target 0] + $ss}] [expr {[lindex $target 1] + $ff}]]
      incr lanes
    }
  }
  set target [list [expr {[lindex $target 0] / $lanes}] [expr {[lindex $target 1] / $lanes}]]

  # The own tree hangs on the hub, ahead of the branch buffers.
  set own_loads {}
  foreach iterm [$::hub_net getITerms] {
    if {![$iterm isOutputSignal] && ![on_trunk [$iterm getInst]]} {
      lappend own_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $own_loads] == 0} {
    error "top: the trunk's hub drives no part of the top's own tree"
  }
  set added [delay_until $own_loads own_arrival $target]
  lassign [own_arrival] own_ss own_ff
  puts [format "top: %d delay buffers on the own branch, own registers at %.1f / %.1f ps, lanes' registers at %.1f / %.1f ps (SS / FF)" \
    $added $own_ss $own_ff {*}$target]
  if {$own_ss < [lindex $target 0] - 30.0 || $own_ff < [lindex $target 1] - 30.0} {
    error "top: the own branch stays more than 30 ps ahead of the lanes"
  }

  # PORT REGISTERS
  # Registers on paths from and to the ports must arrive within 47 ps of the mean at every corner. In r32 a
  # refill queue register on a scan port's path arrived 76 ps ahead of it at SS. Own port registers more
  # than 25 ps ahead at SS get delay buffers in front of their clock pin.
  set mean [list [mean_clock_arrival clk SS] [mean_clock_arrival clk FF]]
  set delayed 0
  foreach name [port_registers] {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/CLK] vertices] 0] rise]
    if {![dict exists $arrivals clk SS]} {
      continue
    }
    if {[sta::time_sta_ui [dict get $arrivals clk SS]] < [lindex $mean 0] - 25.0} {
      incr delayed [delay_until [list $name/CLK] [list pin_arrival $name/CLK] $mean]
    }
  }
  puts [format "top: %d delay buffers ahead of early port registers, mean %.1f / %.1f ps (SS / FF)" $delayed {*}$mean]
}

# Registers reached from an input port, or reaching an output port, through logic alone. Clock ports, the
# resets, whose functional paths end at their synchronizers, the test ports that case analysis holds, and
# paths through the partitions and the banks are left out.
proc port_registers {} {
  set registers {}
  set visited {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk pclk rst_n presetn scan_en test_mode}} {
      continue
    }
    set pending [list $net]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $visited $forward [$net getName]]} {
        continue
      }
      dict set visited $forward [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set registers [$inst getName] 1
        } elseif {![[$inst getMaster] isBlock]} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other isOutputSignal] == $forward && [$other isInputSignal] != $forward} {
              lappend pending [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}
