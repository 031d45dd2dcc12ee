set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set base $::env(FLAT_REPORT)
set checks $::env(FLAT_CHECKS)
# Each failure is an item and a message. The items name what failed, so that the summary can tell a listed
# miss from a new one: MODE_CORNER_inputs, MODE_CORNER_setup and MODE_CORNER_hold here, CORNER_insertion,
# CORNER_skew and CORNER_sinks in scripts/clock_insertion.tcl.
set session ${mode}_$corner
set failures {}
proc add_failure {item message} {
  lappend ::failures [list $item $message]
}

# LIBRARIES
# One corner per session. The platform's own suppression of warning 1212 is kept.
suppress_msg 1212
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set ram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
foreach master $ram_masters {
  read_liberty $kit_lib/$master.lib
}

# NETLISTS
# The partitions' netlists take the place of their views, so the top links flat.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design ltm_top

# Physical-only cells (taps, decaps and fillers) have no Liberty and no pins, and they are the only cells
# allowed without a model.
set unlinked {}
set physical 0
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    incr physical
    continue
  }
  lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
}
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in {ltm_lane ltm_grid}} {
    lappend partitions [get_full_name $cell] [get_property $cell ref_name]
  }
}
if {[llength $unlinked]} {
  add_failure ${session}_inputs "[llength $unlinked] cells without a model, first [lindex $unlinked 0]"
}
if {[llength $partitions] != 10} {
  add_failure ${session}_inputs "[expr {[llength $partitions] / 2}] partition instances found, 5 wanted"
}

# PARASITICS
read_spef $::env(FLAT_SPEF)
set annotation $base.annotation
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] "\n"]
close $handle

# A driver with nothing on its net (a macro output left open) has nothing to annotate. Hierarchical pins
# don't count as loads, but top ports do.
proc open_driver {pin} {
  if {[$pin is_top_level_port]} {
    set net [sta::find_net [get_full_name $pin]]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return 1
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads == 0}]
}

set unannotated {}
set partial {}
set open_drivers 0
set section ""
set found_counts 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    incr found_counts
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    incr found_counts
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "unannotated"} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      add_failure ${session}_inputs "unannotated driver $name not found"
      continue
    }
    if {[open_driver $pin]} {
      incr open_drivers
    } else {
      lappend unannotated $name
    }
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "partial"} {
    lappend partial $name
  } elseif {[string trim $line] ne "" && !([regexp {^  \S} $line] && $section eq "partial")} {
    add_failure ${session}_inputs "unparsed annotation line '$line'"
  }
}
if {$found_counts != 2} {
  add_failure ${session}_inputs "annotation report incomplete"
}
if {[llength $unannotated]} {
  add_failure ${session}_inputs "[llength $unannotated] unannotated drivers, first [lindex $unannotated 0]"
}
if {[llength $partial]} {
  add_failure ${session}_inputs "[llength $partial] partially unannotated drivers, first [lindex $partial 0]"
}

# CONSTRAINTS
# With clock_tree_built set, the SDC's port budgets count from the mean arrival of the propagated clocks.
# In the flat design that mean is taken over the registers and macros of every level.
set ::clock_tree_built 1

# With SE held at 1, OpenSTA passes no clock through a clock gate (ICG) and times nothing behind it. In the
# shift mode the scan_en constant therefore goes on the SE pins of the scan flops that the port reaches, in
# place of the port, and before the SDC counts its port budgets: the mean arrival that they start from then
# takes in the registers behind the gates, as in the func mode. The gates' SE pins are endpoints
# without a clock, and the flops' D pins capture nothing while SE is 1; the constraint check below leaves
# both aside and counts them.
set gate_enables {}
set held_data {}
set sdc_file $::env(FLAT_SDC)
if {$mode eq "shift"} {
  set handle [open $sdc_file]
  set sdc_text [read $handle]
  close $handle
  set port_constant {(?n)^set_case_analysis 1 \[get_ports scan_en\]$}
  if {[regexp -all $port_constant $sdc_text] != 1} {
    error "$sdc_file: no single line 'set_case_analysis 1 \[get_ports scan_en\]' to move to the scan flops"
  }
  regsub $port_constant $sdc_text "# scan_en held at 1 on the scan flops' SE pins by scripts/flat_timing.tcl" sdc_text
  set sdc_file $base.sdc
  set handle [open $sdc_file w]
  puts -nonewline $handle $sdc_text
  close $handle
  # The scan_en network, traced from the port through its buffers and inverters into every level.
  set scan_enables {}
  set other_loads {}
  set nets [list [list [sta::find_net scan_en] 1]]
  set seen {}
  while {[llength $nets]} {
    set more {}
    foreach entry $nets {
      lassign $entry net value
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_hierarchical] || [$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        set lib_pin [get_property $pin lib_pin_name]
        if {[regexp {^(BUF|HB|INV)} $cell]} {
          set output [get_pins -of_objects $inst -filter "direction == output"]
          lappend more [list [$output net] [expr {[string match INV* $cell] ? 1 - $value : $value}]]
        } elseif {[string match ICG* $cell] && $lib_pin eq "SE"} {
          dict set gate_enables $name 1
        } elseif {[string match SDF* $cell] && $lib_pin eq "SE"} {
          lappend scan_enables $pin $value
          dict set held_data [get_full_name $inst]/D 1
        } else {
          lappend other_loads "$name ($cell)"
        }
      }
      $pins finish
    }
    set nets $more
  }
  if {![llength $scan_enables]} {
    error "scan_en reaches no scan flop"
  }
  if {[llength $other_loads]} {
    error "scan_en reaches [llength $other_loads] pins that are neither a scan flop's nor a clock gate's SE, first [lindex $other_loads 0]"
  }
  set by_value {}
  foreach {pin value} $scan_enables {
    dict lappend by_value $value $pin
  }
  dict for {value pins} $by_value {
    set_case_analysis $value $pins
  }
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top's SDC derates only its own gain banks. The partitions' macros are typical-only as well, so they
# get the derates of their own SDCs.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# REPORT
set report $base.rpt
set handle [open $report w]
puts $handle "Flat timing of ltm_top, mode $mode, corner $corner, propagated clocks"
puts $handle "The SRAMs have typical views only, with 10% derates, so the slack of paths through them is an estimate."
puts $handle ""
foreach netlist $::env(FLAT_NETLISTS) {
  puts $handle "netlist    $netlist"
}
puts $handle "parasitics $::env(FLAT_SPEF)"
foreach source $::env(FLAT_SPEF_SOURCES) {
  puts $handle "  from     $source"
}
puts $handle "partitions $partitions"
puts $handle "constraints $::env(FLAT_SDC)[expr {$sdc_file ne $::env(FLAT_SDC) ? ", read as $sdc_file" : ""}]"
puts $handle [format "cells      %d leaf, %d physical-only, %d without a model" $leaves $physical [llength $unlinked]]
puts $handle [format "drivers    %d unannotated, %d partially, %d with an open net" \
  [llength $unannotated] [llength $partial] $open_drivers]
foreach {name pin} [array get ::clock_arrival::chosen] {
  lassign [split $name ,] clock_name reference
  lassign [::clock_arrival::measure $clock_name] measured_name registers means
  puts $handle [format "budgets    %s ports against %s, mean of %d clock pins %.1f ps" $clock_name $reference \
    [dict size $registers] [sta::time_sta_ui [lindex [dict values $means] 0]]]
}
puts $handle ""
close $handle

if {"timing" in $checks} {
  puts "checking constraints"
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $base.check_setup
  set handle [open $base.check_setup]
  set setup_lines [split [string trim [read $handle]] "\n"]
  close $handle
  set setup_problems {}
  set gates_left_aside 0
  set data_left_aside 0
  foreach line $setup_lines {
    if {[dict exists $gate_enables [string trim $line]]} {
      incr gates_left_aside
    } elseif {[dict exists $held_data [string trim $line]]} {
      incr data_left_aside
    } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] && [string trim $line] ne ""} {
      lappend setup_problems $line
    }
  }
  if {[llength $setup_problems]} {
    add_failure ${session}_inputs "check_setup: [llength $setup_problems] problems, first [string trim [lindex $setup_problems 0]]"
  }

  puts "timing setup and hold"
  set figures {}
  foreach {side name} {max setup min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
      add_failure ${session}_inputs "no $name path was timed"
    } elseif {$worst < 0} {
      add_failure ${session}_$name [format "%s slack %.1f ps, total %.1f ps" $name $worst $total]
    }
    lappend figures $worst $total
    set handle [open $report a]
    puts $handle [format "%-6s worst slack %10.1f ps   total negative slack %12.1f ps" $name $worst $total]
    close $handle
  }
  set handle [open $report a]
  puts $handle ""
  puts $handle "CHECK_SETUP"
  if {$gates_left_aside} {
    puts $handle "$gates_left_aside clock gate SE pins without a clock left aside (shift mode)"
  }
  if {$data_left_aside} {
    puts $handle "$data_left_aside D pins of scan flops with SE held at 1 left aside (shift mode)"
  }
  puts $handle [expr {[llength $setup_problems] ? [join $setup_problems "\n"] : "clean"}]
  puts $handle ""
  puts $handle "WORST SETUP PATHS"
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  set handle [open $report a]
  puts $handle "WORST HOLD PATHS"
  close $handle
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
  set handle [open $base.figures w]
  puts $handle [format "%s %s %.1f %.1f %.1f %.1f" $mode $corner {*}$figures]
  close $handle
}

set insertion_failures {}
if {"insertion" in $checks} {
  source scripts/clock_insertion.tcl
}

# RESULT
# The report's RESULT line is its last, and the summary takes a report without one as a session that ended
# before its result. The insertion report has a RESULT line of its own. The session ends with status 1 when
# either part failed.
set handle [open $report a]
puts $handle ""
foreach failure $failures {
  lassign $failure item message
  puts $handle "FAIL $item: $message"
  puts "FAIL $item: $message"
}
puts $handle [expr {[llength $failures] ? "RESULT FAIL" : "RESULT PASS"}]
close $handle
puts "$report: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] || [llength $insertion_failures] ? 1 : 0}]
