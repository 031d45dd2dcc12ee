# SLEW ON ROUTES AGAINST ESTIMATES
# Reads a level's final database with its extracted parasitics (build/LEVEL/final.odb and final.spef),
# scan_en and test_mode free, and writes one line per signal net whose worst load pin reads over
# SLEW_FLOOR ps (default 150) at SS or FF: name, driver master, loads, the farthest load's Manhattan
# distance from the driver in um, whether the net is on the scan enable tree (the nets that the scan_en
# port reaches through buffers and inverters), the worst load slew on the extracted wires and the same on
# placement estimates, in ps. A summary by kind of net follows: the median and the largest ratio of routed
# to estimated slew. It changes nothing in the database.
# Usage, from the repository root:
#   LEVEL=ltm_lane NETLIST=build/ltm_lane/synth.v SDC=constraints/ltm_lane.func.sdc THREADS=4 \
#     OUTFILE=build/ltm_lane/reports/slew_estimates.txt openroad -no_init -no_splash -exit scripts/slew_estimates.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage final
foreach corner $view_corners {
  read_spef -corner $corner $out/final.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 150.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The scan enable tree
set scan_tree [dict create]
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    if {[dict exists $scan_tree [$net getName]]} {
      continue
    }
    dict set scan_tree [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set front $next
}

proc worst_load_slew {name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    continue
  }
  set slew [worst_load_slew [$net getName]]
  if {$slew <= $floor} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set far 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  lappend rows [list [$net getName] [[[$driver getInst] getMaster] getName] [llength $loads] \
    [expr {double($far) / $dbu}] [dict exists $scan_tree [$net getName]] $slew]
}
if {[llength $rows] == 0} {
  error "slew_estimates: no net reads over $floor ps"
}

estimate_parasitics -placement
set handle [open $::env(OUTFILE) w]
puts $handle "# net driver loads far_um scan_enable routed_ps estimated_ps"
set ratios [dict create]
foreach row $rows {
  lassign $row name master loads far scan routed
  set estimated [worst_load_slew $name]
  puts $handle [format "%s %s %d %.1f %d %.1f %.1f" $name $master $loads $far $scan $routed $estimated]
  if {$estimated > 0} {
    set kind [expr {$scan ? "scan enable" : ($far > 100 ? "other, over 100 um" : "other, within 100 um")}]
    dict lappend ratios $kind [expr {$routed / $estimated}]
  }
}
foreach kind [lsort [dict keys $ratios]] {
  set values [lsort -real [dict get $ratios $kind]]
  set count [llength $values]
  set line [format "# %s: %d nets, routed over estimated slew median %.2f, largest %.2f" $kind $count \
    [lindex $values [expr {$count / 2}]] [lindex $values end]]
  puts $handle $line
  puts "slew_estimates: $line"
}
close $handle
