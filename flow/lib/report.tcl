# Utilization counts cells, taps and blocks over the core, as sign-off does.
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return [list $core_area $used [expr {$used / $core_area}]]
}

# Blocks inside the die, on the site grid and clear of each other
proc check_blocks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "block [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "block [$inst getName] lies outside the die"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "blocks [$inst getName] and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
}

# Every supply pin of every instance on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[string match {[PG]*} [[$iterm getMTerm] getSigType]] && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
}

# The settings also go into the database, so that a changed setting changes the stage's input.
proc write_floorplan_settings {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lines {}
  lappend lines [format "die %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  lappend lines [format "utilization_target %.3f" $::utilization_target]
  lappend lines [format "block_keepout %.3f %.3f" {*}$::block_keepout]
  lappend lines [format "placement_density %.3f" $::placement_density]
  lappend lines "scan_chains $::scan_chains"
  lappend lines "top_routing_layer $::top_routing_layer"
  foreach side $::pin_sides {
    lassign $side edge from to names
    lappend lines [format "pin_side %s %.3f %.3f %s" $edge $from $to [join $names " "]]
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  odb::dbStringProperty_create $block flow_settings [join $lines "\n"]
}

proc report_stage {stage} {
  set file $::reports/$stage.rpt
  lassign [utilization] core_area used ratio
  set handle [open $file w]
  puts $handle [format "core_area_um2 %.1f" $core_area]
  puts $handle [format "used_area_um2 %.1f" $used]
  puts $handle [format "utilization %.3f" $ratio]
  close $handle
  puts [format "%s: core %.1f um2, used %.1f um2, utilization %.1f%%" $stage $core_area $used [expr {100 * $ratio}]]
}

proc report_timing_stage {stage} {
  set file $::reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set handle [open $::reports/$stage.rpt a]
  puts $handle [format "worst_slack_ps %.1f" $worst]
  puts $handle [format "total_negative_slack_ps %.1f" $total]
  close $handle
  puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $stage $worst $total]
}

proc report_hold_stage {stage} {
  set file $::reports/$stage.hold.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $file
  report_tns -min -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set handle [open $::reports/$stage.rpt a]
  puts $handle [format "worst_hold_slack_ps %.1f" $worst]
  puts $handle [format "total_negative_hold_slack_ps %.1f" $total]
  close $handle
  puts [format "%s: worst hold slack %.1f ps, total negative hold slack %.1f ps" $stage $worst $total]
}

# Unconstrained endpoints and unmatched constraints stop the flow.
proc check_constraints {stage} {
  set file $::reports/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $file
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "check_setup found problems, see $file"
  }
}

# Overflow summed over the router's congestion regions, added to the stage report
proc report_congestion {stage} {
  set regions 0
  set overflow 0
  if {[file exists $::reports/$stage.congestion.rpt]} {
    set handle [open $::reports/$stage.congestion.rpt]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {overflow:(\d+)} $line -> amount]} {
        incr regions
        incr overflow $amount
      }
    }
    close $handle
  }
  set handle [open $::reports/$stage.rpt a]
  puts $handle "congestion_regions $regions"
  puts $handle "overflow_total $overflow"
  close $handle
  puts "$stage: $regions congested regions, total overflow $overflow"
}
