# TREE
# The tree is estimated and built on M5. The partition may spend 290 ps from its clk pin to the latest sink.
set hold_margin 10
set_wire_rc -clock -layer M5
# The RAMs' clock buffers stand under a VDD strap, each on a rail of its own (flow/lib/cts.tcl).
set ram_buffers_on_straps 1
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# ZONES
# The line buffers stand as walls across the lane, and a clock net, on M4 and M5 only, between two zones
# goes round through the strip above or below them. The tree builder estimates its wires as straight: on
# the frozen outline the register tree's nets that crossed the third line buffer arrived up to 97 ps later
# on the global routes than estimated (r39). So the tree is split by zones before it is built. The root's
# sinks in each zone get a zone buffer in the south strip, which the tree builder treats like a gate,
# since it is not one of its own buffers. A gate whose sinks lie in several zones moves into the strip
# nearer it, with a zone buffer for each zone beside it. That gate and the gates of more than 500 sinks,
# whose subtrees set the lane's insertion, stay on the root ahead of the zone buffers.
proc lane_zones {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  set walls {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend walls [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }

  # Abutting RAMs are one wall. One shorter than 60% of the lane, such as the accumulator, is passed above
  # and below at little cost.
  set merged {}
  foreach wall [lsort -real -index 0 $walls] {
    if {[llength $merged] > 0 && [lindex $wall 0] <= [lindex $merged end 2] + 0.01} {
      lset merged end 1 [expr {min([lindex $merged end 1], [lindex $wall 1])}]
      lset merged end 2 [expr {max([lindex $merged end 2], [lindex $wall 2])}]
      lset merged end 3 [expr {max([lindex $merged end 3], [lindex $wall 3])}]
    } else {
      lappend merged $wall
    }
  }
  set full {}
  foreach wall $merged {
    if {[lindex $wall 3] - [lindex $wall 1] > 0.6 * $height} {
      lappend full $wall
    }
  }

  set zones {}
  set left 0.0
  foreach wall $full {
    lappend zones [list $left [lindex $wall 0]]
    set left [lindex $wall 2]
  }
  lappend zones [list $left [expr {[$die xMax] / double($dbu)}]]
  return [list $zones $full]
}

# A point in a strip, over a wall, belongs to the nearer zone beside it.
proc zone_of {x zones} {
  set best 0
  set best_distance inf
  set index 0
  foreach zone $zones {
    lassign $zone low high
    if {$x >= $low && $x <= $high} {
      return $index
    }
    set distance [expr {min(abs($x - $low), abs($x - $high))}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc split_by_zone {net zones strip_y keep} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_zone {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $keep} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend by_zone [zone_of [expr {$x / double($dbu)}] $zones] $iterm
  }
  dict for {zone iterms} $by_zone {
    set xs {}
    set pins {}
    foreach iterm $iterms {
      lappend xs [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set xs [lsort -real $xs]
    lassign [lindex $zones $zone] low high
    set x [expr {min(max([lindex $xs [expr {[llength $xs] / 2}]], $low + 1.0), $high - 1.0)}]
    set name "clkzone_$::zone_buffers"
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins -location [list $x $strip_y] \
      -buffer_name $name -net_name "${name}_net"
    incr ::zone_buffers
  }
  return [dict size $by_zone]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lane_zones] zones walls
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set south_strip [expr {[tcl::mathfunc::min {*}[lmap wall $walls {lindex $wall 1}]] / 2.0}]
set north_strip [expr {([tcl::mathfunc::max {*}[lmap wall $walls {lindex $wall 3}]] + $die_top) / 2.0}]
set zone_buffers 0

# GATES ACROSS ZONES
set root_gates {}
set strip_gates {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set zone_list {}
  set xs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
      lappend xs $x
      lappend zone_list [zone_of $x $zones]
    }
  }
  if {[llength $xs] > 500} {
    lappend root_gates [$inst getName]
  }
  if {[llength [lsort -unique $zone_list]] < 2} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set strip_y [expr {$gate_y / double($dbu) > $die_top / 2.0 ? $north_strip : $south_strip}]
  set xs [lsort -real $xs]
  $inst setLocation [expr {round([lindex $xs [expr {[llength $xs] / 2}]] * $dbu)}] [expr {round($strip_y * $dbu)}]
  split_by_zone $net $zones $strip_y {}
  lappend root_gates [$inst getName]
  lappend strip_gates [$inst getName]
  incr moved
}

# ROOT
split_by_zone [$block findNet clk] $zones $south_strip [lsort -unique $root_gates]
puts "lane tree: [llength $zones] zones, $moved gates moved, [llength [lsort -unique $root_gates]] gates on the root, $zone_buffers zone buffers"
detailed_placement

# A RAM hangs on a leaf that drives registers, never beside a gate: hung beside the moved gate, two line
# buffers were clocked 180 ps before the registers (r39).
set gate_nets_are_leaves 0

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -apply_ndr none -dont_use_dummy_load

# GATES IN THE STRIPS
# The tree builder balances a gate moved into a strip by delay buffers ahead of it, on its estimate of the
# gate's subtree, which runs through the strip to a zone buffer for each zone. On the routes that subtree
# arrived up to 51 ps later than estimated at SS (the prefilter's, r39), and on r41's routes its registers,
# many of them on port paths, stood 58 ps from the port registers' mean, against a window of 47.05 ps.
# Such a gate moves up past the delay buffers directly ahead of it once the tree is built, and a delay
# buffer left without load is removed; called by the clock tree stage after the RAMs are hung. In trial
# L2 (r41) the gate passed one delay buffer and the latest port register stood 47.3 ps from the mean.
proc balance_branches {} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $::strip_gates {
    set clock_pin [[$block findInst $name] findITerm CLK]
    while {1} {
      set net [$clock_pin getNet]
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect [input_net $driver]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "lane tree: the gates in the strips moved up past $removed delay buffers"
}
