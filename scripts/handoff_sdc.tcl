source flow/lib/kit.tcl
set mode $::env(MODE)
set project_sdc constraints/$level.$mode.sdc
set handoff_sdc $::env(HANDOFF_SDC)

# DESIGN
# As sign-off reads it: the routed database at SS with its own parasitics, the partitions by their views.
read_db $out/final.odb
read_kit_libs [netlist_vts $out/final.v] SS
if {$level eq "ltm_top"} {
  source flow/lib/views.tcl
}
set_kit_rc
read_spef $out/final.spef
set ::clock_tree_built 1

# CAPTURE
# Every SDC command is wrapped, so that each call made while the project SDC is evaluated is written out
# with its objects named and its values as given. Calls made from inside another SDC command are not.
namespace eval handoff {
  variable rendered {}
  variable depth 0
  variable queries {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
    LibertyCell get_lib_cells LibertyPort get_lib_pins}
}

set sdc_commands {
  set_units create_clock create_generated_clock set_clock_latency set_clock_uncertainty set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_input_delay set_output_delay
  set_input_transition set_driving_cell set_load set_max_transition set_max_capacitance set_max_fanout
  set_fanout_load set_port_fanout_number set_timing_derate set_case_analysis set_logic_zero set_logic_one
  set_logic_dc set_disable_timing set_false_path set_multicycle_path set_max_delay set_min_delay
  set_data_check set_clock_gating_check set_ideal_network set_ideal_latency set_ideal_transition
  set_min_pulse_width set_max_time_borrow group_path set_operating_conditions set_wire_load_model
  set_wire_load_mode set_wire_load_min_block_size set_wire_load_selection_group set_resistance set_max_area
}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::original_$command
  proc ::$command {args} "::handoff::capture $command \$args"
}

proc handoff::capture {command arguments} {
  variable depth
  if {$depth == 0} {
    set words [list $command]
    foreach argument $arguments {
      lappend words [word $argument]
    }
    lappend ::handoff::rendered [join $words " "]
  }
  # OpenSTA reads the commands of the calling frames as lists to name the SDC line, so no frame may hold {*}.
  incr depth
  set call [linsert $arguments 0 ::handoff::original_$command]
  set code [catch {uplevel #0 $call} result options]
  incr depth -1
  return -options $options $result
}

proc handoff::word {argument} {
  variable queries
  set type ""
  foreach element $argument {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> element_type] || ![dict exists $queries $element_type]} {
      set type ""
      break
    }
    if {$type ne "" && $type ne $element_type} {
      error "mixed objects in one argument: $argument"
    }
    set type $element_type
  }
  if {$type eq "" && $argument eq [current_design]} {
    return {[current_design]}
  }
  if {$type eq ""} {
    if {[regexp {^[-\w.:/*?]+$} $argument]} {
      return $argument
    }
    return [list $argument]
  }
  set names [names $type $argument]
  if {[llength $names] == 1 && [regexp {^\w+$} [lindex $names 0]]} {
    return "\[[dict get $queries $type] [lindex $names 0]\]"
  }
  return "\[[dict get $queries $type] {[join $names " "]}\]"
}

# Names of a query's result. A bus whose bits are all in the list is written as BUS[*].
proc handoff::names {type objects} {
  set names {}
  foreach object $objects {
    switch $type {
      Clock {lappend names [sta::get_name $object]}
      LibertyCell {lappend names */[sta::get_name $object]}
      LibertyPort {lappend names */[sta::get_name [$object cell]]/[sta::get_name $object]}
      default {lappend names [sta::get_full_name $object]}
    }
  }
  set names [lsort -unique -dictionary $names]
  if {$type ne "Port"} {
    return $names
  }
  set buses {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr buses $bus
    }
  }
  set result {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $buses $bus] == [llength [get_ports -quiet "${bus}\[*\]"]]} {
      if {"$bus\[*\]" ni $result} {
        lappend result "$bus\[*\]"
      }
      continue
    }
    lappend result $name
  }
  return $result
}

proc propagated_clocks {} {
  set names {}
  foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
      lappend names [sta::get_name $clock]
    }
  }
  return $names
}

# RENDERING
# The project SDC is evaluated command by command, in place of read_sdc. Comments and blank lines are kept,
# Tcl that only computes is left out, and the calls that it made are written where they were made.
set handle [open $project_sdc]
set source_lines [split [read $handle] "\n"]
close $handle

set output {}
lappend output "# Written by scripts/handoff_sdc.tcl from $project_sdc on $out/final.odb and final.spef at SS."
lappend output "set_units -time ps -capacitance fF"
lappend output ""
set command ""
foreach line $source_lines {
  if {$command eq ""} {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
      lappend output $line
      continue
    }
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set before [llength $::handoff::rendered]
  set propagated [propagated_clocks]
  set chosen [array names ::clock_arrival::chosen]
  uplevel #0 $command
  set command ""

  foreach line [lrange $::handoff::rendered $before end] {
    lappend output $line
  }
  set now_propagated [propagated_clocks]
  if {$now_propagated ne $propagated} {
    lappend output "# The clock tree is built, so the clocks are propagated from here on."
    lappend output "set_propagated_clock \[get_clocks [list $now_propagated]\]"
  }
  foreach name [array names ::clock_arrival::chosen] {
    if {$name in $chosen} {
      continue
    }
    lassign [split $name ,] clock pin
    lappend output [format "# Budgets on %s count from %s, the register nearest the mean %s arrival of %.1f ps at SS." \
      $clock $pin $clock [mean_clock_arrival $clock]]
  }
}
if {[string trim $command] ne ""} {
  error "$project_sdc ends inside a command"
}

set text [regsub -all {\n{3,}} [string trimright [join $output "\n"]] "\n\n"]
set handle [open $handoff_sdc w]
puts $handle $text
close $handle

# REFERENCE
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
