set scan_max_length 1500

# FLOP SWAP
# SDFH stores the same inverted state as DFFHQN and drives QN the same way, so the logic is unchanged.
# The swapped flop keeps its name, and SI stays open until the chains are stitched.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $plain -> vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![string match {[PG]*} [[$iterm getMTerm] getSigType]]} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  if {$left > 0} {
    error "$left flops have no scan twin"
  }
  puts "scan: $swapped flops swapped to SDFHx1"
}

# CLOCK ROOTS
# A flop's clock root is the port found by walking back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage may carry a metastable value, so no chain ends on one.
# Only the two synchronizer wrappers name a register stage1.
proc is_sync_first_stage {name} {
  return [regexp {(^|/)stage1(\$|\\?\[|$)} $name]
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain in columns 5 um wide, up one column and down the next. Hops then run north and south,
# and few chain nets cross a RAM's shadow, where east to west tracks are scarce.
proc order_chain {flops dbu} {
  set band [expr {5 * $dbu}]
  set items {}
  foreach flop $flops {
    lassign [flop_location $flop] x y
    set column [expr {$x / $band}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend items [list $column $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# CHAINS
# Flops of one clock root are cut into strips of equal count from west to east, one chain a strip. Each root gets
# chains in proportion to its flops, at least one, so no chain mixes clocks.
proc stitch_scan_chains {chain_count report_file {ends_ungated 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock root found for [$inst getName]"
    }
    dict lappend domains $root $inst
  }
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
  }
  if {[dict size $domains] > $chain_count} {
    error "scan: [dict size $domains] clock roots for $chain_count chains"
  }

  # chains per root, largest remainder first
  set shares {}
  set given 0
  dict for {root flops} $domains {
    set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
    dict set shares $root $share
    incr given $share
  }
  while {$given < $chain_count} {
    set best ""
    set best_load 0
    dict for {root flops} $domains {
      set load [expr {[llength $flops] / double([dict get $shares $root])}]
      if {$load > $best_load} {
        set best $root
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }

  set chains {}
  dict for {root flops} $domains {
    set count [dict get $shares $root]
    set by_x {}
    foreach flop $flops {
      lappend by_x [list [lindex [flop_location $flop] 0] $flop]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set size [llength $by_x]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $size / $count}]
      set last [expr {($index + 1) * $size / $count - 1}]
      set members {}
      foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 1]
      }
      set members [order_chain $members $dbu]
      if {[llength $members] > $::scan_max_length} {
        error "scan: chain of [llength $members] flops on $root"
      }
      # move a synchronizer's first stage off the end of the chain
      set end [expr {[llength $members] - 1}]
      for {set back $end} {$back >= 0} {incr back -1} {
        if {![is_sync_first_stage [[lindex $members $back] getName]]} {
          break
        }
      }
      if {$back < 0} {
        error "scan: chain on $root holds only synchronizer first stages"
      }
      if {$back != $end} {
        set keeper [lindex $members $back]
        set members [lreplace $members $back $back]
        lappend members $keeper
      }
      lappend chains [list $root $members]
    }
  }

  # ports by clock root name, then west to east by the first flop so that chain numbers follow the floorplan
  set chains [lsort -command compare_chain_start $chains]
  if {$ends_ungated} {
    set chains [lend_ungated_ends $chains $block]
  }
  set handle [open $report_file w]
  puts $handle [format "%-6s %-6s %6s %10s  %-12s %-12s %s" chain clock flops length_um scan_in scan_out "first_flop last_flop"]
  set lists {}
  set index 0
  foreach chain $chains {
    lassign $chain root members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port pair scan_in/scan_out\[$index\]"
    }
    if {$ends_ungated} {
      set members [start_near_port $members $scan_in]
      set members [concat [lrange $members 0 0] [end_near_port [lrange $members 1 end] $scan_out 1]]
    } else {
      set members [end_near_port $members $scan_out]
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    set previous $in_net
    set length 0
    set last_location [lrange [$scan_in getFirstPinLocation] 1 2]
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        [$flop findITerm QN] connect $previous
      }
      set location [flop_location $flop]
      incr length [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
      set last_location $location
    }
    free_output_port $scan_out
    $scan_out connect $previous
    puts $handle [format "%-6d %-6s %6d %10.1f  %-12s %-12s %s %s" $index $root [llength $members] \
      [expr {$length / double($dbu)}] [$scan_in getName] [$scan_out getName] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    set names {}
    foreach flop $members {
      lappend names [$flop getName]
    }
    lappend lists $names
    incr index
  }
  close $handle
  set handle [open [file rootname $report_file].order w]
  set index 0
  foreach names $lists {
    foreach name $names {
      puts $handle "$index $name"
    }
    incr index
  }
  close $handle
  if {$index != $chain_count} {
    error "scan: $index chains stitched, $chain_count wanted"
  }
  puts "scan: $total flops in $chain_count chains"
}

# The chain's last flop drives scan_out in every mode, so the flop nearest the port is moved to the end.
# Its output then reaches the port over a short wire, and the chain takes one long hop in shift instead.
# The lane, whose scan_out[0] missed its budget by 114 ps from a flop far from its pin (r28), does so too
# since its tree is built by zones: before that, the placement that came with the change gave its tree
# leaf nets around the line buffers that missed hold by 360 ps at global route (r28, r39).
# On the top, with ends_ungated set, the ends are taken from the flops behind no clock gate wherever a
# chain has one: the first and last flops of a chain are the top's port registers, and in r42 chains 3
# and 4 started and ended on u_config's gated registers, which arrived 95 ps after the port registers'
# mean at SS, against a port skew limit of 47.05 ps.
proc end_near_port {members port {ungated_only 0}} {
  set best [nearest_flop $members $port 1 $ungated_only]
  set keeper [lindex $members $best]
  return [concat [lreplace $members $best $best] [list $keeper]]
}

# A chain with fewer than two ungated flops, such as one that lies wholly among u_config's gated curve
# registers (chain 4 of the top), takes the ungated flops nearest its ports from the other chains of its
# clock root that have more than two, one for its start and one for its end.
proc ungated_count {members} {
  set count 0
  foreach flop $members {
    if {![clock_gated [$flop findITerm CLK]] && ![is_sync_first_stage [$flop getName]]} {
      incr count
    }
  }
  return $count
}

proc lend_ungated_ends {chains block} {
  set count [llength $chains]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] root members
    set ports [list [$block findBTerm "scan_in\[$index\]"] [$block findBTerm "scan_out\[$index\]"]]
    set need [expr {2 - [ungated_count $members]}]
    foreach port [lrange $ports [expr {2 - $need}] end] {
      if {$need <= 0} {
        break
      }
      lassign [lrange [$port getFirstPinLocation] 1 2] port_x port_y
      set best {}
      set best_distance 0
      for {set other 0} {$other < $count} {incr other} {
        lassign [lindex $chains $other] other_root other_members
        if {$other == $index || $other_root ne $root || [ungated_count $other_members] <= 2} {
          continue
        }
        set position 0
        foreach flop $other_members {
          if {![clock_gated [$flop findITerm CLK]] && ![is_sync_first_stage [$flop getName]]} {
            lassign [flop_location $flop] x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {[llength $best] == 0 || $distance < $best_distance} {
              set best [list $other $position $flop]
              set best_distance $distance
            }
          }
          incr position
        }
      }
      if {[llength $best] == 0} {
        puts "scan: chain $index on $root finds no ungated flop to lend"
        break
      }
      lassign $best other position flop
      lassign [lindex $chains $other] other_root other_members
      lset chains $other [list $other_root [lreplace $other_members $position $position]]
      lappend members $flop
      lset chains $index [list $root $members]
      puts "scan: chain $index takes [$flop getName] from chain $other for its ungated ends"
      incr need -1
    }
  }
  return $chains
}

proc start_near_port {members port} {
  set best [nearest_flop $members $port 0 1]
  set keeper [lindex $members $best]
  return [concat [list $keeper] [lreplace $members $best $best]]
}

# A flop is gated when its clock comes through a clock gate.
proc clock_gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Index of the member nearest the port: no synchronizer first stage when it is to end the chain, and
# an ungated flop when asked and the chain has one.
proc nearest_flop {members port for_end ungated_only} {
  if {$ungated_only} {
    set found 0
    foreach flop $members {
      if {![clock_gated [$flop findITerm CLK]] && !($for_end && [is_sync_first_stage [$flop getName]])} {
        set found 1
        break
      }
    }
    set ungated_only $found
  }
  lassign [lrange [$port getFirstPinLocation] 1 2] port_x port_y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $members {
    if {!($for_end && [is_sync_first_stage [$flop getName]]) &&
        !($ungated_only && [clock_gated [$flop findITerm CLK]])} {
      lassign [flop_location $flop] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

proc compare_chain_start {first second} {
  set by_root [string compare [lindex $first 0] [lindex $second 0]]
  if {$by_root != 0} {
    return $by_root
  }
  set first_x [lindex [flop_location [lindex $first 1 0]] 0]
  set second_x [lindex [flop_location [lindex $second 1 0]] 0]
  return [expr {$first_x < $second_x ? -1 : ($first_x > $second_x ? 1 : 0)}]
}

# The RTL ties scan_out low. The port leaves the tie net, and a tie cell left without loads is removed.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  remove_dead_driver $net
}

# A net left with a driver and no load goes, with its driver, back through buffers to the tie cell. A
# buffer left behind would keep the port's net name and drive the port again in the written netlist.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne "NULL"} {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}
