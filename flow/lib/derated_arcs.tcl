# write_timing_model takes the SDC's derates out while it times the design, and it gives each output a
# single clock-to-output arc, from the latest arrival. Each arc is therefore moved by what the derates
# change at its port, and a second library, read with -min, takes the earliest clock-to-output arrivals.
set model $views/${level}_$corner.lib
set handle [open $model]
set model_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set port_clocks {}
foreach line $model_lines {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  if {[regexp {^\s*related_pin : "(.+)";} $line -> clock_pin]} {
    dict set port_clocks $pin $clock_pin
  }
}

set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
dict for {pin clock_pin} $port_clocks {
  if {[get_property [get_ports $pin] direction] eq "input"} {
    set_input_delay -clock [dict get $clock_of $clock_pin] 0 [get_ports $pin]
  }
}

# Setup and hold requirements grow as the port's slack shrinks. An output's arrivals are read from its paths,
# since a port has no arrival property. Figures are in ps.
proc port_figures {port_clocks} {
  sta::worst_slack_cmd max
  set figures {}
  dict for {pin clock_pin} $port_clocks {
    set port [get_ports $pin]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      if {[get_property $port direction] eq "input"} {
        set values [list setup [expr {-[get_property $port slack_max_$edge]}] \
          hold [expr {-[get_property $port slack_min_$edge]}]]
      } else {
        set values {}
        foreach side {max min} {
          set arrivals {}
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            lappend arrivals [sta::time_sta_ui [[$paths next] arrival]]
          }
          $paths finish
          if {[llength $arrivals]} {
            lappend values $side [tcl::mathfunc::$side {*}$arrivals]
          }
        }
      }
      foreach {figure value} $values {
        if {abs($value) < 1e9} {
          dict set figures $pin $edge $figure $value
        }
      }
    }
  }
  return $figures
}

# INPUT TRANSITION AND DERATES OF THE CHECKS
# write_timing_model times every input from an ideal transition and without the derates, so each setup and
# hold arc of a partition was one value, held for any transition that the top gave the pin, and the top's
# SDC derates no check arc. Inside the partition each input enters a buffer whose delay grows with that
# transition, and the path behind it and the partition's own clock branch take the derates, so a slow net
# at the top cost setup that only flat timing saw. A partition's setup and hold arcs are therefore tables
# over the transition at the pin (constrained_pin_transition): the model's value plus the change that the
# partition's own timing, with its derates, gives at each transition set on its inputs. Setup grows and hold
# shrinks with the transition, and the top reads both from the transition that it makes.
set slew_points {0 20 40 80 160 320}

proc slew_tables {lines underated by_slew points} {
  set index "index_1(\"[join [lmap point $points {format %.5f $point}] {, }]\");"
  set tabled {}
  set pin ""
  set type ""
  set pending ""
  set template_done 0
  foreach line $lines {
    if {!$template_done && [regexp {^\s*lu_table_template\(} $line]} {
      lappend tabled "  lu_table_template(input_transition) \{" \
        "    variable_1 : constrained_pin_transition;" "    $index" "  \}"
      set template_done 1
    }
    regexp {^\s*pin\("(.+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]
        && [regexp {^(setup|hold)_} $type -> figure]} {
      set pending [list $edge $figure]
      lappend tabled "${indent}${edge}_constraint(input_transition) \{"
      continue
    }
    if {$pending ne ""} {
      if {![regexp {^(\s*)values\("([^",]*)"\);$} $line -> indent value]} {
        error "derated_arcs: pin $pin $type has no single value after its constraint"
      }
      lassign $pending edge figure
      if {![dict exists $underated $pin $edge $figure]} {
        error "derated_arcs: pin $pin has a $type arc and no $figure figure"
      }
      set values {}
      foreach point $points {
        set shift [expr {[dict get $by_slew $point $pin $edge $figure] - [dict get $underated $pin $edge $figure]}]
        lappend values [format %.5f [expr {$value + $shift}]]
      }
      lappend tabled "${indent}$index" "${indent}values(\"[join $values {, }]\");"
      set pending ""
      continue
    }
    lappend tabled $line
  }
  if {!$template_done} {
    error "derated_arcs: the model has no lu_table_template"
  }
  return $tabled
}

set derated [port_figures $port_clocks]
if {$level ne "ltm_top"} {
  set data_inputs {}
  dict for {pin clock_pin} $port_clocks {
    if {[get_property [get_ports $pin] direction] eq "input"} {
      lappend data_inputs [get_ports $pin]
    }
  }
  set by_slew [dict create 0 $derated]
  foreach point [lrange $slew_points 1 end] {
    set_input_transition $point $data_inputs
    dict set by_slew $point [port_figures $port_clocks]
  }
  set_input_transition 0 $data_inputs
}
unset_timing_derate
set underated [port_figures $port_clocks]
if {$level ne "ltm_top"} {
  set model_lines [slew_tables $model_lines $underated $by_slew $slew_points]
}

# Each table of delay or constraint values moves by the shift of its pin, timing type and edge.
proc write_shifted_library {lines path name shifts} {
  set handle [open $path w]
  set pin ""
  set type ""
  set edge ""
  foreach line $lines {
    regexp {^\s*pin\("(.+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint|transition)\(} $line -> first second]} {
      set edge [expr {$second eq "transition" ? "" : ($first eq "cell" ? $second : $first)}]
    }
    if {[regexp {^\s*library \(} $line]} {
      set line "library ($name) \{"
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]
      && [dict exists $shifts $pin $type $edge]} {
      set shift [dict get $shifts $pin $type $edge]
      set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $shift}]}] ,]$tail
    }
    puts $handle $line
  }
  close $handle
}

# A partition's library keeps its arcs as written, the tables above aside. Its min library takes each output's
# earliest clock-to-output arrival without derates, since the top's SDC derates the partitions' cells: with
# the single arc from the latest arrival, the top's flow read hold at the grid's gain write outputs about 20
# ps better than flat timing did (r47). The earliest arrival is measured with no load on the outputs:
# write_timing_model builds each output's arc from the arrival under the SDC's 10 fF and adds the top's load
# again through the driver's table, which put the top's early arrivals about 10 ps late at SS (r45), the
# larger part of the 15 ps by which the top's flow on the min libraries still read hold better than flat
# timing (r47).
if {$level ne "ltm_top"} {
  set_load 0 [all_outputs]
  # OpenSTA keeps each net's reduced parasitics, port load and all, once made, so the parasitics are read
  # again: without that, the new load changed no arrival (r48, on the grid's 6_grt database, 9.2 ps at SS
  # at gain_wr_valid once they were).
  if {$source eq "final"} {
    read_spef $out/final.spef
  } else {
    estimate_parasitics -placement
  }
  set unloaded [port_figures $port_clocks]
  set early {}
  dict for {pin edges} $underated {
    dict for {edge figures} $edges {
      if {[dict exists $figures max] && [dict exists $unloaded $pin $edge min]} {
        foreach type {rising_edge falling_edge} {
          dict set early $pin $type $edge [expr {[dict get $unloaded $pin $edge min] - [dict get $figures max]}]
        }
      }
    }
  }
  write_shifted_library $model_lines $model ${level}_$corner {}
  write_shifted_library $model_lines $views/${level}_${corner}_min.lib ${level}_${corner}_min $early
  return
}

set types {setup {setup_rising setup_falling} hold {hold_rising hold_falling} max {rising_edge falling_edge}}
set late {}
set early {}
dict for {pin edges} $underated {
  dict for {edge figures} $edges {
    dict for {figure value} $figures {
      if {$figure eq "min" || ![dict exists $derated $pin $edge $figure]} {
        continue
      }
      set shift [expr {[dict get $derated $pin $edge $figure] - $value}]
      set earliest $shift
      if {$figure eq "max" && [dict exists $derated $pin $edge min]} {
        set earliest [expr {[dict get $derated $pin $edge min] - $value}]
      }
      foreach type [dict get $types $figure] {
        dict set late $pin $type $edge $shift
        dict set early $pin $type $edge $earliest
      }
    }
  }
}
write_shifted_library $model_lines $model ${level}_$corner $late
write_shifted_library $model_lines $views/${level}_${corner}_min.lib ${level}_${corner}_min $early
