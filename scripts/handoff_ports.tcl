set view $::env(PORT_VIEW)
set corner $::env(CORNER)
set folder $::env(HANDOFF_DIR)

# LIBRARIES AND NETLISTS
suppress_msg 1212
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$view ne "model"} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $kit_lib/$master.lib
  }
}
if {$view eq "flat"} {
  # The partitions' netlists take the place of their views, and one SPEF holds the parasitics of all levels.
  foreach level {ltm_lane ltm_grid ltm_top} {
    read_verilog $folder/$level/$level.v
  }
  link_design ltm_top
  read_spef $::env(FLAT_SPEF)
} elseif {$view eq "views"} {
  # The top as its own flow and sign-off time it: its netlist and SPEF, the partitions by their views.
  foreach partition {ltm_lane ltm_grid} {
    read_liberty $folder/$partition/${partition}_$corner.lib
  }
  read_verilog $folder/ltm_top/ltm_top.v
  link_design ltm_top
  read_spef $folder/ltm_top/ltm_top.spef
} else {
  read_liberty -max $folder/ltm_top/ltm_top_$corner.lib
  read_liberty -min $folder/ltm_top/ltm_top_${corner}_min.lib
  read_verilog $::env(WRAPPER)
  link_design ltm_top_model
}

# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Crossings are not port timing, and the model has no arcs for them.
set_false_path -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks clk]

# MODE, LOAD AND DERATES
# The model carries the derates of the SDC that wrote it, so only the netlists get them. No driving cell on
# any side, as the model was written without one.
# Functional mode: scan shifting and the test bypasses are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 10 [all_outputs]
if {$view ne "model"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64 */fakeram7_128x64}]
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
  set_timing_derate -late -cell_check 1.10 $typical_only
}

# PORTS
# Every port counts from the ideal edge at the clock port, 0 ps outside. Figures are in ps.
set apb_chains {scan_in[5] scan_in[6] scan_in[7] scan_out[5] scan_out[6] scan_out[7]}
# The resets are asynchronous and carry no budget, and the test controls are static.
set static_ports {clk pclk rst_n presetn scan_en test_mode}
set handle [open $::env(PORT_FIGURES) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $static_ports} {
    continue
  }
  set clock clk
  if {[string match apb_* $name] || $name in $apb_chains} {
    set clock pclk
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock 0 $port
  } else {
    set_output_delay -clock $clock 0 $port
  }
  lappend timed $port $name $clock
}
foreach {port name clock} $timed {
  puts $handle [format "%s %s %s %s %s" $name [get_property $port direction] $clock \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $handle

# MEAN ARRIVAL
# The arrival that the SDCs' budgets count from, with every register and macro of the view
if {$view ne "model"} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  foreach clock {clk pclk} {
    puts [format "FIGURE mean_arrival_%s %.1f" $clock [mean_clock_arrival $clock]]
  }
}

# PARTITION BOUNDARIES
# Slack of the flat paths through each partition pin, taken at the leaf pins on the pin's inner net: its loads
# for an input, its driver for an output.
if {$view eq "flat"} {
  set handle [open $::env(BOUNDARY_FIGURES) w]
  foreach instance [get_cells {u_lane* u_grid}] {
    set instance_name [get_full_name $instance]
    foreach pin [get_pins -of_objects $instance] {
      set port [regsub {^.*/} [get_full_name $pin] {}]
      set direction [get_property $pin direction]
      if {$port in {clk rst_n scan_en test_mode}} {
        continue
      }
      set net [get_nets -quiet "$instance_name/$port"]
      if {$net eq ""} {
        continue
      }
      set setup 1e30
      set hold 1e30
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[$leaf is_hierarchical] || [get_property $leaf direction] ne $direction} {
          continue
        }
        set setup [expr {min($setup, [get_property $leaf slack_max])}]
        set hold [expr {min($hold, [get_property $leaf slack_min])}]
      }
      puts $handle "$instance_name [get_property $instance ref_name] $port $direction $setup $hold"
    }
  }
  close $handle
}
