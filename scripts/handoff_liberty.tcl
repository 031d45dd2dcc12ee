set level $::env(LEVEL)
set folder $::env(HANDOFF_DIR)

# TIMING MODELS
# Each corner's model must name its own library and hold the block with all its pins and arcs. The block's own
# model has a second library per corner for min analysis.
set corners {SS TT FF}
if {$level eq "ltm_top"} {
  lappend corners SS_min TT_min FF_min
}
foreach corner $corners {
  read_liberty $folder/$level/${level}_$corner.lib
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {$cell eq ""} {
    puts "FIGURE ${corner}_cell missing"
    continue
  }
  set handle [open $::env(WORK)/${level}_$corner.lib.pins w]
  foreach port [get_lib_pins ${level}_$corner/$level/*] {
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        puts $handle [get_name [$members next]]
      }
      $members finish
    } else {
      puts $handle [get_name $port]
    }
  }
  close $handle
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [string map {" " _} [$arcs role]]
  }
  puts "FIGURE ${corner}_cell $level"
  puts "FIGURE ${corner}_arcs $roles"
}
