source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
read_corner_stage final
foreach corner $view_corners {
  read_spef -corner $corner $out/final.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PORT REGISTER CLOCK TRIM
# The port budgets count from the mean clock arrival at the registers, and the specification's limit holds
# every register on a port path within 5% of the period of that mean (30 ps at least). On the lane in r43
# the tree builder fed zone 5 through its delay buffers, and its pixel input registers arrived up to
# 47.16 ps after the mean at SS against 47.05 ps. Removing delay buffers on the global routes cost 1,000 to
# 2,200 hold buffers (trials B to E of r43), so here the last leaf buffer of each register that arrives
# later than 95% of the limit is swapped to its next faster threshold flavor, which has the same
# footprint, pins and wires: nothing is placed or routed again, and the extracted parasitics still hold.
# On the lane's r43 database a leaf buffer so swapped brought its registers 4.7 to 5.9 ps earlier at SS.
# Only late registers are trimmed; early ones are left as they are.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set limit [expr {max(0.05 * $period, 30.0)}]
set trigger [expr {0.95 * $limit}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# {register clock pin {corner ps later than the mean}} for the port registers later than the trigger
proc late_port_registers {clock trigger} {
  lassign [::clock_arrival::measure $clock] name pins means
  set late {}
  dict for {pin corners} $pins {
    set worst -1e9
    dict for {corner time} $corners {
      set worst [expr {max($worst, [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]])}]
    }
    if {$worst <= $trigger} {
      continue
    }
    set cell [get_cells -of_objects [get_pins [sta::get_full_name $pin]]]
    if {[llength [find_timing_paths -from $::inputs -to $cell -path_delay max]] ||
        [llength [find_timing_paths -from $cell -to $::outputs -path_delay max]]} {
      dict set late [sta::get_full_name $pin] $worst
    }
  }
  return $late
}

# A leaf swapped once may leave a register of another leaf above the trigger, so the measure is taken
# again after each pass, three passes at most.
set handle [open $reports/final.port_trim.rpt w]
puts $handle [format "limit %.2f ps, trigger %.2f ps after the mean" $limit $trigger]
set swapped 0
set late [late_port_registers $clock $trigger]
for {set pass 1} {$pass <= 3 && [dict size $late] > 0} {incr pass} {
  puts $handle "pass $pass: [dict size $late] port registers later than the trigger"
  set leaves {}
  dict for {pin off} $late {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "port_trim: $pin has no clock driver inside the level"
    }
    puts $handle [format "  %-60s +%.2f ps  leaf %s" $pin $off [$driver getName]]
    dict set leaves [$driver getName] $driver
  }
  set swapped_now 0
  dict for {name driver} $leaves {
    set master [[$driver getMaster] getName]
    set new ""
    foreach {from to} $faster {
      if {[string match *$from $master]} {
        set new [string range $master 0 end-[string length $from]]$to
        break
      }
    }
    set target [expr {$new eq "" ? "NULL" : [[ord::get_db] findMaster $new]}]
    if {$target eq "NULL"} {
      puts $handle "  leaf $name ($master): no faster flavor, left as it is"
      continue
    }
    $driver swapMaster $target
    incr swapped_now
    puts $handle "  leaf $name: $master -> $new"
  }
  incr swapped $swapped_now
  set late [late_port_registers $clock $trigger]
  if {$swapped_now == 0} {
    break
  }
}
puts $handle "[dict size $late] port registers later than the trigger after $swapped swaps"
dict for {pin off} $late {
  puts $handle [format "  %-60s +%.2f ps" $pin $off]
}
close $handle
puts "port_trim: $swapped leaf buffers swapped, [dict size $late] port registers left later than [format %.2f $trigger] ps after the mean"

file delete $reports/final_trim.rpt
if {$swapped > 0} {
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog $out/final.v
  report_timing_stage final_trim
  report_hold_stage final_trim
}
