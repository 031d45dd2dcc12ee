source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage 4_place
set block [ord::get_db_block]

# RAM CLOCK PINS
# The tree builder gives the RAMs a macro tree of their own, which arrives well before the flops. Their
# clock pins are taken off before the tree is built and hung on the register tree's nearest leaf after.
set ram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $ram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk CLK rclk wclk}} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}

# TREE
source flow/$level/clock.tcl

# Leaves of the tree under a net: nets that drive a register or a block rather than another tree buffer.
# A level's clock script may rule that a net driving only clock gates is no leaf.
if {![info exists gate_nets_are_leaves]} {
  set gate_nets_are_leaves 1
}
proc tree_leaves {net} {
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
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$::gate_nets_are_leaves || ![string match ICG* $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# The driver of a net and the net at its input
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each RAM gets a buffer of its own beside its clock pin, fed from the net above the nearest leaf, so that
# it sees about the leaf flops' arrival without a long leaf wire.
# A level that sets ram_buffers_on_straps puts each RAM's clock buffers under the nearest VDD strap outside
# the RAM, each on a rail of its own. At the row end beside the lane's accumulator, 1.6 um from the nearest
# via stack, its two clock buffers shared one rail and set the lane's IR drop (0.56 to 0.57%, against at most
# 0.26% elsewhere in the lane).
proc vdd_strap_xs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= [$box getDY]} {
        continue
      }
      lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $xs
}

proc strap_place {x y west ram xs} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$ram getBBox]
  set best $x
  set best_distance inf
  foreach entry $xs {
    lassign $entry strap low high
    set clear [expr {($west ? $strap <= $x : $strap >= $x) && $y >= $low + 0.6 && $y <= $high - 0.6}]
    if {$clear && abs($strap - $x) < $best_distance} {
      set best $strap
      set best_distance [expr {abs($strap - $x)}]
    }
  }
  # A rail pair is 0.54 um: a RAM's second clock buffer goes one rail pair up or down.
  set key [$ram getName]
  set count [expr {[dict exists $::strap_buffers $key] ? [dict get $::strap_buffers $key] : 0}]
  dict set ::strap_buffers $key [expr {$count + 1}]
  set step [expr {$y + 0.54 * ($count + 1) < [$box yMax] / double($dbu) ? 0.54 : -0.54}]
  # The buffer's middle on the strap
  set half [expr {[[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getWidth] / 2.0 / $dbu}]
  return [list [expr {$best - $half}] [expr {$y + $step * $count}]]
}

proc hang_ram_clocks {ram_clock_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hung 0
  set ::strap_buffers {}
  set strap_xs {}
  if {[info exists ::ram_buffers_on_straps] && $::ram_buffers_on_straps} {
    set strap_xs [vdd_strap_xs]
    if {[llength $strap_xs] == 0} {
      error "cts: no VDD strap on M5 for the RAM clock buffers"
    }
  }
  foreach entry $ram_clock_pins {
    lassign $entry iterm name
    set root [$block findNet $name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set ram_box [[$iterm getInst] getBBox]
    set best $root
    set best_distance inf
    foreach leaf [tree_leaves $root] {
      set driver [driver_of $leaf]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed $best
    if {$best ne $root} {
      set parent [input_net [driver_of $best]]
      if {$parent ne "NULL"} {
        set feed $parent
      }
    }
    $iterm connect $feed
    set outside [expr {2 * $dbu}]
    set west [expr {$pin_x - [$ram_box xMin] < [$ram_box xMax] - $pin_x}]
    if {$west} {
      set x [expr {([$ram_box xMin] - $outside) / double($dbu)}]
    } else {
      set x [expr {([$ram_box xMax] + $outside) / double($dbu)}]
    }
    set y [expr {$pin_y / double($dbu)}]
    if {[info exists ::ram_buffers_on_straps] && $::ram_buffers_on_straps} {
      lassign [strap_place $x $y $west [$iterm getInst] $strap_xs] x y
    }
    set ram_name [[$iterm getInst] getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $ram_name/[[$iterm getMTerm] getName]] \
      -location [list $x $y] -buffer_name clkram_$hung -net_name clkram_net_$hung
    incr hung
  }
  return $hung
}

puts "cts: [hang_ram_clocks $ram_clock_pins] RAM clock pins hung on the register tree"
if {[llength [info procs balance_branches]] > 0} {
  balance_branches
}

# TIMING AFTER THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/5_cts.skew.rpt
report_timing_stage 5_cts_tree
report_hold_stage 5_cts_tree

# REPAIR
# Hold is repaired with scan_en and test_mode free, so that the shift paths get their buffers too. The
# margin covers the few picoseconds that flat timing reads worse than the partition alone.
repair_timing -setup -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -skip_gate_cloning
detailed_placement
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage 5_cts
report_timing_stage 5_cts
report_hold_stage 5_cts
write_db $out/5_cts.odb
