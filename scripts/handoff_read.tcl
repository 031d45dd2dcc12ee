set level $::env(LEVEL)
set mode $::env(MODE)
set folder $::env(HANDOFF_DIR)

# LIBRARIES
# The partitions of the top are read by their handed-over views, as the chip will read them.
suppress_msg 1212
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $kit_lib/$master.lib
}
if {$level eq "ltm_top"} {
  foreach partition {ltm_lane ltm_grid} {
    read_liberty $folder/$partition/${partition}_SS.lib
  }
}

# NETLIST
read_verilog $folder/$level/$level.v
link_design $level
set unlinked 0
set physical 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
    incr physical
  } else {
    incr unlinked
  }
}
puts "FIGURE cells [llength [get_cells -hierarchical *]]"
puts "FIGURE unlinked $unlinked"
puts "FIGURE physical_only $physical"

# PARASITICS
# A driver whose net has no load (a macro output left open) has nothing to annotate.
read_spef $folder/$level/$level.spef
set annotation $::env(WORK)/$level.$mode.annotation
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] "\n"]
close $handle
set section ""
set unannotated 0
set partial 0
set open 0
foreach line $lines {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "partial"} {
    incr partial
  } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "unannotated"} {
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin net]}]
    set loads 0
    if {$net ne "NULL"} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && ![$other is_hierarchical]} {
          incr loads
        }
      }
      $pins finish
    }
    if {$loads == 0} {
      incr open
    } else {
      incr unannotated
    }
  }
}
puts "FIGURE unannotated $unannotated"
puts "FIGURE partially_annotated $partial"
puts "FIGURE open_drivers $open"

# CONSTRAINTS
# Nothing but the handed-over SDC: it must set the propagated clocks itself.
puts "BEGIN SDC"
read_sdc $::env(SDC)
puts "END SDC"
puts [format "FIGURE setup %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "FIGURE hold %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
