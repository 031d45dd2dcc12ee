source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
set round $::env(ECO_ROUND)
read_corner_stage [expr {$round == 1 ? "6_route" : "6_eco"}]
set block [ord::get_db_block]
if {![info exists partition_master_swaps]} {
  set partition_master_swaps 0
}

# PARASITICS
# Repair works on the routed wires, extracted as the final stage does, at both corners.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
file mkdir $out/eco
set spef $out/eco/[expr {$round == 1 ? "6_route" : "6_eco"}].spef
write_spef $spef
foreach corner $view_corners {
  read_spef -corner $corner $spef
}
# The port budgets count from the register nearest the tree's mean arrival, which the SDC finds when it is
# read. Read with the database, before any parasitics, it found one on unloaded clock wires: on the lane in
# r41 that register arrived 16.5 ps after the mean at FF on the routes, and the flow read hold from
# cfg_width[8] at +7.5 ps where sign-off read -5.6 ps. So the SDC is read again on the extracted wires.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK LEAVES
# Sign-off bounds the slew at the registers' clock pins at TT (60 ps), a corner that the flow does not load.
# A cell's own transition at SS is about 1.6 times its TT value (BUFx4 into 23 fF: 90.6 and 56.9 ps), so at
# the top a clock net whose register pins read over 85 ps at SS takes the next drive of its driver, once a
# round. In r49 seven registers of one u_config leaf read 63.95 ps at TT in sign-off.
set clock_leaf_limit 85.0
set drive_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc slow_clock_leaves {} {
  set leaves {}
  set nets [dict create]
  foreach net [get_nets -quiet -of_objects [all_registers -clock_pins]] {
    dict set nets $net 1
  }
  foreach net [dict keys $nets] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::clock_leaf_limit} {
      lappend leaves [list $net $worst]
    }
  }
  return $leaves
}

proc next_drive {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return ""
  }
  foreach ladder $::drive_ladders {
    set step [lsearch -exact $ladder $base]
    if {$step >= 0 && $step + 1 < [llength $ladder]} {
      set next [lindex $ladder [expr {$step + 1}]]_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $next] ne "NULL"} {
        return $next
      }
    }
  }
  return ""
}

# LATER ROUNDS
# Nets that the first round made or split were judged on estimates, and some routed longer, around the
# RAMs. A second round, in a session of its own, repairs them on their extracted wires, and runs only
# while slew misses remain. In the first round's session the router's placement estimate, once made,
# stopped the next repair with EST-0104. Each round routes every net again, and that re-route left 11
# scan enable pins of the lane (trial L2) and 6 of the top's nets into the grid (r42) over the limit
# after the second round, so a third round repairs those in the same way.
# At the top a round also runs while hold misses remain: in r45 the third round began at +0.5 ps, and its
# re-route of every net left one scan hop at -1.0 ps at FF, which no later round repaired.
if {$round >= 2} {
  set slew_pins [sta::max_slew_violation_count]
  puts "6_eco: round [expr {$round - 1}] left $slew_pins pins over their slew limit;\
    $partition_master_swaps partition instances took their views' abstract in this session"
  set hold_open 0
  if {$level eq "ltm_top"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold_now [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts [format "6_eco: round %d left a worst hold slack of %.1f ps with scan_en and test_mode free" \
      [expr {$round - 1}] $hold_now]
    set hold_open [expr {$hold_now < 0}]
  }
  set clock_leaves_open 0
  if {$level eq "ltm_top"} {
    set clock_leaves_open [llength [slow_clock_leaves]]
    puts "6_eco: round [expr {$round - 1}] left $clock_leaves_open clock nets over $clock_leaf_limit ps at their registers"
  }
  # On the lane and the top a round also runs while a pin drives more than its capacitance limit: the re-route
  # of the round before can lengthen a net that repair left at its limit.
  set cap_pins 0
  if {$level ne "ltm_grid"} {
    set cap_pins [sta::max_capacitance_violation_count]
    puts "6_eco: round [expr {$round - 1}] left $cap_pins pins over their capacitance limit"
  }
  if {$slew_pins == 0 && $cap_pins == 0 && !$hold_open && !$clock_leaves_open && $partition_master_swaps == 0} {
    exit
  }
}
report_timing_stage 6_eco_${round}_before
report_hold_stage 6_eco_${round}_before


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

# The swap below and the router's callbacks need the global routes loaded: without them a cell swap
# stopped the tool (signal 11 in the router's dirty-net callback).
set_global_routing_layer_adjustment M2-$top_layer 0.15
global_route -start_incremental -allow_congestion
set cells_before [cell_state]
set nets_before [net_state]

if {$level eq "ltm_top"} {
  set leaf_swaps 0
  foreach leaf [slow_clock_leaves] {
    lassign $leaf net worst
    set name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts [format "6_eco: clock net %s at %.1f ps has no driving cell pin, left" $name $worst]
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set next [next_drive $master]
    if {$next eq ""} {
      puts [format "6_eco: clock net %s at %.1f ps, driver %s has no larger drive, left" $name $worst $master]
      continue
    }
    replace_cell $cell $next
    incr leaf_swaps
    puts [format "6_eco: clock net %s at %.1f ps, driver %s from %s to %s" $name $worst [get_full_name $cell] $master $next]
  }
  puts "6_eco: $leaf_swaps clock drivers took a larger drive"
}

# SLEW
# With scan_en and test_mode free, since repair leaves constant nets alone and the scan enable's tree is
# one of the nets that routing took over the slew limit. It runs ahead of the threshold swaps: after them
# it stopped on the grid with RSZ-0074, a swapped cell's net having no complete global route.
# The nets that repair creates have no extracted parasitics and are timed with the wire load model (EST-0027),
# so in r32 a new wire buffer took 102 clock gates' test enables and routed to 473 ps. A second pass on
# placement estimates of every net buffers those, and the extracted parasitics are then read again for the
# nets that the repair left alone (below). The live global routes are no help here: read from the routed database they are
# incomplete, and the estimate stopped with EST-0104.
# The margin is 30%, since the re-route that follows can lengthen a long net, and a wire-bound net reads
# slower at FF than at SS. A scan enable net with 81 loads, left alone by a second round at 20%, routed
# to 313 ps at SS and 334 ps at FF (r33).
# The top has no estimate pass. On the top, the session whose repair had used placement estimates ended
# its incremental global route with congestion (GRT-0115), and the re-route left nets at up to 4.3 ns
# of slew between pins a few tens of um apart, where the first pass alone (r32) had not (r35, r37).
# There the second round does the estimate pass's work on the first round's extracted wires. The top's
# nets that the repair split or made are still estimated from placement below, with no repair on them.
# SLEW RULES OF THE LANE AND THE TOP
# Repair judges the nets that it makes or splits on placement estimates, and three kinds of net route well
# over their estimates, so repair leaves them over the limit:
# - Scan enable leaves with many loads, each from a large buffer, route to about twice their estimated slew.
#   Repair holds every net to 32 loads.
# - Nets left over the limit less the margin on their extracted wires, such as hold buffer chains into far
#   loads and long wire buffer spans, which repair judged good on its estimate. Each is repaired again on
#   its own with wire segments of at most 60 um, and where it still reads over, its driver takes the next
#   drive of its ladder (below, after the passes on estimates).
# - Tie nets, which repair leaves alone as constants, reach pins up to 213 um away at the top. Each tie load
#   more than 20 um from its tie cell takes a tie cell of its own beside it.
# The grid's ECO keeps the form without these rules, under which its sign-off passes electrical and setup
# with little margin that a changed repair and re-route could lose.
set slew_rules [expr {$level ne "ltm_grid"}]
set slew_limit 320.0
set repair_margin 30
set max_leaf_loads 32
set tie_reach 20.0
set forced_segment 60.0

proc split_far_ties {reach round} {
  set block [ord::get_db_block]
  set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^TIE(HI|LO)x1_} [$master getName]]} {
      continue
    }
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out $iterm
      }
    }
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    lassign [$out getAvgXY] ok tx ty
    foreach load [[$out getNet] getITerms] {
      if {$load eq $out || ![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] ok x y
      if {abs($x - $tx) + abs($y - $ty) <= $limit} {
        continue
      }
      incr made
      set name eco${round}_tie$made
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [[$out getMTerm] getName]] connect $net
      $load disconnect
      $load connect $net
      $tie setLocation [expr {int($x)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      puts [format "6_eco: tie load %s/%s %.1f um from %s takes %s" [[$load getInst] getName] \
        [[$load getMTerm] getName] [expr {(abs($x - $tx) + abs($y - $ty)) / [$block getDbUnitsPerMicron]}] \
        [$inst getName] $name]
    }
  }
  return $made
}

# Signal nets, tie nets left out, with an input pin over the limit less the margin on the parasitics in
# place, worst first
proc slow_nets {} {
  set threshold [expr {$::slew_limit * (100 - $::repair_margin) / 100.0}]
  set worst [dict create]
  foreach pin [get_pins -quiet -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
        dict set worst $name $slew
      }
    }
  }
  set nets {}
  dict for {name slew} $worst {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    lappend nets [list $name $slew]
  }
  return [lsort -real -decreasing -index 1 $nets]
}

proc net_worst_slew {name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

unset_case_analysis [get_ports {scan_en test_mode}]
remove_fillers
if {$slew_rules} {
  set_max_fanout $max_leaf_loads [current_design]
  puts "6_eco: [split_far_ties $tie_reach $round] tie loads took a tie cell of their own"
}
repair_design -slew_margin 30 -cap_margin 10
if {$level ne "ltm_top"} {
  estimate_parasitics -placement
  repair_design -slew_margin 30 -cap_margin 10
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# NETS THAT THE SLEW REPAIR SPLIT OR MADE
# A net that the repair split keeps its name and its driver, and the extracted parasitics read above still
# describe its old wire to every load. In r39 the lane's repair buffered the far load of a scan flop's
# output; hold repair then still saw 19 fF and 55 ps on that output, where the routed net had 1.1 fF and
# 27.5 ps, and after the re-route the scan hop into the prefilter missed hold by 19 ps at FF. A net made by
# the repair has no extracted parasitics at all, and reading a parasitics file drops every estimate. So
# the extracted file is read again without the split nets, and each split or new net is estimated from
# its placement. The repairs below estimate the nets they change in the same way.
set nets_now [net_state]
set split_nets {}
set new_nets {}
dict for {name pins} $nets_now {
  if {![dict exists $nets_before $name]} {
    lappend new_nets $name
  } elseif {[dict get $nets_before $name] ne $pins} {
    lappend split_nets $name
  }
}
set kept_spef [file rootname $spef]_kept.spef
set handle [open $out/eco/split_nets.txt w]
puts $handle [join $split_nets "\n"]
close $handle
puts [exec python3 flow/lib/spef_except.py $spef $kept_spef $out/eco/split_nets.txt]
estimate_parasitics -placement
foreach corner $view_corners {
  read_spef -corner $corner $kept_spef
}
foreach name [concat $split_nets $new_nets] {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "6_eco: net $name not found for its estimate"
  }
  est::estimate_parasitic_net $net
}
puts "6_eco: [llength $split_nets] nets split and [llength $new_nets] made by the slew repair, timed on placement estimates"

# At the top the nets that the repair split or made are repaired again on those estimates. Unrepaired, 93 new
# nets of r45's third round were routed with nothing more, and its re-route left 6 pins over the limit, the
# worst a wire buffer's net into the port buffer of scan_out[35] at 381 ps. Only the split and new nets are
# estimated here, not every net as in the estimate pass that the top leaves out (above); nets that this pass
# makes are estimated from placement as they are made.
if {$level eq "ltm_top"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 30 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# NETS THAT REPAIR LEFT OVER THE LIMIT
# On the lane and the top (SLEW RULES above): each net still over the limit less the margin is repaired on
# its own with wire segments of at most 60 um, and a net still over after that takes the next drive of its
# driver. A driver with no larger drive, a partition's or a port's, is listed and left.
if {$slew_rules} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set forced 0
  set upsized 0
  foreach item [slow_nets] {
    lassign $item name slew
    set net [get_nets $name]
    rsz::repair_net_cmd $net [sta::distance_ui_sta $forced_segment] $repair_margin 10
    incr forced
    set after [net_worst_slew $name]
    set threshold [expr {$slew_limit * (100 - $repair_margin) / 100.0}]
    if {$after <= $threshold} {
      puts [format "6_eco: net %s from %.1f to %.1f ps by its own repair" $name $slew $after]
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set next ""
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set next [next_drive $master]
    }
    if {$next eq "" && [llength $driver] == 1 &&
        ![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      # A gate with no larger drive, such as an AOI21x1, hands its loads to a buffer beside it: in the lane
      # such a net, left at 225 ps, routed to 24.7 fF against its driver's 23.0 fF limit.
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap pin $loads {get_full_name $pin}] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco${round}_drive \
        -net_name eco${round}_drive_net
      est::estimate_parasitic_net [get_nets $name]
      est::estimate_parasitic_net [get_nets -of_objects [lindex $loads 0]]
      incr upsized
      puts [format "6_eco: net %s at %.1f ps after its own repair, driver %s has no larger drive, a BUFx4f takes its loads, then %.1f ps" \
        $name $after [get_full_name $cell] [net_worst_slew $name]]
      continue
    }
    if {$next eq ""} {
      puts [format "6_eco: net %s at %.1f ps after its own repair, driver has no larger drive, left" $name $after]
      continue
    }
    replace_cell $cell $next
    incr upsized
    puts [format "6_eco: net %s at %.1f ps after its own repair, driver %s from %s to %s, then %.1f ps" \
      $name $after [get_full_name $cell] $master $next [net_worst_slew $name]]
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "6_eco: $forced nets over the limit less the margin repaired on their own, $upsized drivers took a larger drive"
}

# SETUP
# Threshold swaps to SLVT, larger sizes, and buffering: buffers taken off a critical path or put on one,
# and a critical pin's load split from the rest. Every net is routed again once anything changed, so none of
# these costs an extra route. With swaps and sizes alone the grid's outputs stayed 14 to 18 ps short
# (r33): a weak register drove four loads and two BUFx2 wire buffers from the slew repair; with the
# buffering moves the grid's final slack was +2.0 ps (r36).
# On the top the buffering moves stay out: in r37's second round a new buffer's net had no complete global
# route, and the stage stopped with GRT-0703.
if {$level eq "ltm_top"} {
  set setup_moves vt_swap,sizeup
} else {
  set setup_moves unbuffer,vt_swap,sizeup,buffer,split
}
repair_timing -setup -sequence $setup_moves -skip_last_gasp -skip_pin_swap -setup_margin 10 -max_iterations 200

# HOLD
# Buffers only where the routes still miss, with scan_en and test_mode free as before. A 5 ps margin left
# one of the top's paths at -2.1 ps at FF after the re-route (r32). A 30 ps margin on the lane took 2,721
# buffers, moved 15,342 cells in legalization, and its re-route stood at 24,547 markers after three
# rounds (r39), so every level keeps 10 ps.
# The lane and the grid repair only when a path misses, as they were signed off (r43, r45). The top repairs
# whenever a path is inside the margin: its re-route of every net moves hold by a few ps, and in r45 the third
# round, which began at +0.5 ps and so repaired nothing, ended at -1.0 ps at FF.
set hold_trigger [expr {$level eq "ltm_top" ? 10 : 0}]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "6_eco: worst hold slack %.1f ps with scan_en and test_mode free" $hold_worst]
if {$hold_worst < $hold_trigger} {
  repair_timing -hold -hold_margin 10 -allow_setup_violations
  # A hold buffer is one more load on its net, placed beside the register that it delays, and the net was
  # judged for slew without it. On the lane and the top a slew pass with the same margins follows.
  if {$slew_rules} {
    repair_design -slew_margin 30 -cap_margin 10
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Footprint of a cell: its master less the threshold suffix, with its place
proc footprint {master location orient} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} master
  return [list $master {*}$location $orient]
}

proc unchanged {inst} {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} {
    return 0
  }
  set before [dict get $::cells_before $name]
  return [expr {[footprint [lindex $before 0] [lrange $before 1 2] [lindex $before 3]] eq
    [footprint [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# A partition master that took its views' abstract (flow/lib/views.tcl) may have moved its pins, which
# the routes then miss: every net is routed again. The grid's west pins moved in r47.
set rerouted [expr {$partition_master_swaps > 0}]
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    set rerouted 1
    break
  }
}

# LEGALIZATION
# Only new and resized cells move.
if {$rerouted} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# CHANGED NETS
# Nets whose pins changed or whose cells moved or changed size are routed again. With only their wires
# taken off, the router stopped with signal 11 after track assignment (the grid here, the lane in r21), so
# when any net changed every wire goes and the router works from the guides.
set changed_cells {}
foreach inst [$block getInsts] {
  if {![unchanged $inst]} {
    dict set changed_cells [$inst getName] 1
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
}
if {$rerouted} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "6_eco: [dict size $changed_cells] cells new, moved or resized, $changed_nets nets to route again"
if {$changed_nets > 0 && !$rerouted} {
  error "6_eco: threshold swaps changed [dict size $changed_cells] footprints"
}

# ROUTE
source flow/lib/fill_route.tcl
if {$rerouted} {
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_eco.congestion.rpt
  # The top's routes come from a full global route of every net, as at the global route stage. From the
  # incremental route alone, which ended with congestion (GRT-0115), the detailed router took a net of
  # three pins within 28 um 624 um round on M2 and M3 through the west edge and lane 1's channels, to
  # 4.4 ns of slew (r37).
  # That full route must end with no overflow: without -allow_congestion the global router stops the
  # stage otherwise. Its congestion report file is not read, since the router writes it ahead of its extra
  # iterations: in r37c it listed 307 regions where the final table had none.
  # The detailed router gets 40 iterations on the top: in r37c's second round it went from 8 markers to 3
  # over its last five of 20, at the crossbar.
  if {$level eq "ltm_top"} {
    global_route -congestion_iterations 30 -verbose
    puts "6_eco: the full global route ended with no overflow"
    fill_and_route 6_eco 40
  } else {
    fill_and_route 6_eco
  }
} else {
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  if {$open_nets > 0} {
    error "6_eco: $open_nets nets lost their wires"
  }
  set fill_cells {}
  foreach vt $repair_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $out/6_eco.odb
  estimate_parasitics -placement
  report_stage 6_eco
}
