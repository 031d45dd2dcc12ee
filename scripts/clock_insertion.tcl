# LIMITS
# The specification's limits on the flat clk tree, from the clk port to every flop and macro clock pin
set insertion_limit 595.0
set skew_limit 100.0

set insertion_report $::env(FLAT_INSERTION_REPORT)
if {$mode ne "func"} {
  error "the clock tree is measured in the func mode, not in $mode"
}

# SINKS
# Registers come from all_registers, less the clock gates. It leaves out some macro clock pins, so every
# macro's are added by master.
set clock [get_clocks clk]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set macro_count 0
dict for {name pin} $sinks {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $ram_masters} {
    incr macro_count
  }
}
set flop_count [expr {[dict size $sinks] - $macro_count}]
if {$flop_count == 0 || $macro_count == 0} {
  lappend insertion_failures [list ${corner}_sinks "$flop_count flop and $macro_count macro clock pins found"]
}

# ARRIVALS
# The latest arrival of the rising edge carries the late derate, the earliest the early one. OpenSTA puts
# the port's driving cell (from the SDC) on the edge from the port to its loads, so every arrival counts
# from the driving cell's input, as sign-off's own clock latencies do. The arrival at the cells on the clk
# net is reported to show that share.
set port_loads {}
set pins [[sta::find_net clk] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_hierarchical] && ![$pin is_top_level_port]} {
    lappend port_loads [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
$pins finish
if {![llength $port_loads]} {
  lappend insertion_failures [list ${corner}_sinks "nothing on the clk port net"]
  set port_loads {{0 0}}
}
set arrivals {}
set unreached {}
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unreached $name
    continue
  }
  set group top
  if {[regexp {^(u_lane\d+|u_grid)/} $name -> instance]} {
    set group $instance
  } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $ram_masters} {
    set group gain_banks
  }
  lappend arrivals [list $late $early $group $name]
}
if {[llength $unreached]} {
  lappend insertion_failures [list ${corner}_sinks "[llength $unreached] clock pins not reached by clk, first [lindex $unreached 0]"]
}

# FIGURES
proc extremes {rows} {
  set latest [lindex [lsort -real -decreasing -index 0 $rows] 0]
  set earliest [lindex [lsort -real -increasing -index 1 $rows] 0]
  return [list [lindex $latest 0] [lindex $earliest 1] $latest $earliest]
}

lassign [extremes $arrivals] insertion earliest latest_row earliest_row
set skew [expr {$insertion - $earliest}]
if {$insertion > $insertion_limit} {
  lappend insertion_failures [list ${corner}_insertion \
    [format "insertion delay %.1f ps, at most %.0f ps allowed" $insertion $insertion_limit]]
}
if {$skew > $skew_limit} {
  lappend insertion_failures [list ${corner}_skew [format "skew %.1f ps, at most %.0f ps allowed" $skew $skew_limit]]
}

set handle [open $insertion_report w]
puts $handle "Clock insertion delay and skew of clk on flat timing, corner $corner, mode $mode"
puts $handle "Latest arrivals with the late derate, earliest with the early derate, from the clk port's driving cell."
puts $handle ""
puts $handle "parasitics $::env(FLAT_SPEF)"
puts $handle [format "sinks      %d flop and %d macro clock pins" $flop_count $macro_count]
puts $handle [format "clk net    reaches its %d cells at %.1f ps late, %.1f ps early (driving cell and port wire)" \
  [llength $port_loads] [tcl::mathfunc::max {*}[lmap row $port_loads {lindex $row 0}]] \
  [tcl::mathfunc::min {*}[lmap row $port_loads {lindex $row 1}]]]
puts $handle "The pin columns give the arrival at the cells on a partition's clk pin, where the top's trunk ends."
puts $handle ""
puts $handle [format "%-12s %6s %11s %11s %9s %11s %11s" group sinks latest_ps earliest_ps skew_ps pin_late_ps pin_early_ps]

# Per partition, the arrival at the cells on its clk pin shows the trunk apart from the partition's tree.
foreach group {u_lane0 u_lane1 u_lane2 u_lane3 u_grid top gain_banks} {
  set rows [lsearch -all -inline -index 2 $arrivals $group]
  if {![llength $rows]} {
    lappend insertion_failures [list ${corner}_sinks "no clock sinks in $group"]
    continue
  }
  lassign [extremes $rows] late early
  set pin_late -
  set pin_early -
  if {[string match u_* $group]} {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $group/clk] -filter "direction == input"] {
      lappend entry [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    if {![llength $entry]} {
      lappend insertion_failures [list ${corner}_sinks "no cell on the clk pin of $group"]
    } else {
      set pin_late [format %.1f [tcl::mathfunc::max {*}[lmap row $entry {lindex $row 0}]]]
      set pin_early [format %.1f [tcl::mathfunc::min {*}[lmap row $entry {lindex $row 1}]]]
    }
  }
  puts $handle [format "%-12s %6d %11.1f %11.1f %9.1f %11s %11s" $group [llength $rows] $late $early \
    [expr {$late - $early}] $pin_late $pin_early]
}
puts $handle [format "%-12s %6d %11.1f %11.1f %9.1f" block [llength $arrivals] $insertion $earliest $skew]
puts $handle ""

puts $handle "LATEST SINKS"
foreach row [lrange [lsort -real -decreasing -index 0 $arrivals] 0 9] {
  puts $handle [format "%9.1f  %s" [lindex $row 0] [lindex $row 3]]
}
puts $handle ""
puts $handle "EARLIEST SINKS"
foreach row [lrange [lsort -real -increasing -index 1 $arrivals] 0 9] {
  puts $handle [format "%9.1f  %s" [lindex $row 1] [lindex $row 3]]
}
puts $handle ""
close $handle

# A hold check shows its capturing clock path with the late derate, a setup check with the early one.
foreach {title row side} [list "LATEST CLOCK PATH" $latest_row min "EARLIEST CLOCK PATH" $earliest_row max] {
  set cell [get_cells -of_objects [sta::find_pin [lindex $row 3]]]
  set handle [open $insertion_report a]
  puts $handle "$title, capture clock of [get_full_name $cell]"
  close $handle
  report_checks -path_delay $side -to [get_pins -of_objects $cell -filter "direction == input"] \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $insertion_report
}

set handle [open $::env(FLAT_INSERTION_FIGURES) w]
puts $handle [format "%s %.1f %.1f %.1f" $corner $insertion $earliest $skew]
close $handle

# The RESULT line is the report's last.
set handle [open $insertion_report a]
puts $handle ""
foreach failure $insertion_failures {
  lassign $failure item message
  puts $handle "FAIL $item: $message"
  puts "FAIL $item: $message"
}
puts $handle [expr {[llength $insertion_failures] ? "RESULT FAIL" : "RESULT PASS"}]
close $handle
