set partition_masters {ltm_lane ltm_grid}
set partition_master_swaps 0

# PARTITION MASTERS
# A database keeps the abstracts that it was floorplanned with. The top's r44 database was floorplanned on the
# partitions' placement views, whose obstructions differ from the final views' (no SLVT implant obstructions,
# and the lane's M1 to M5 obstructions 0.216 um short of its north edge), so sign-off's macros check failed in
# r45. Each session therefore reads the views' LEF into a library of its own and compares size, obstructions
# and pins with the master in the database. Where they differ, the instances take the views' master and the old
# library is dropped, so that a stage that routes and writes its database does so against the abstract that
# is handed over, and the ECO routes every net again (flow/lib/eco.tcl). Where they agree, the library just
# read is dropped.
proc master_shapes {master} {
  set shapes [list size [$master getWidth] [$master getHeight]]
  foreach box [$master getObstructions] {
    if {![$box isVia]} {
      lappend shapes [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list pin [$term getName] [$term getIoType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc sync_partition_master {partition} {
  set db [ord::get_db]
  set old [$db findMaster $partition]
  set index 0
  while {[$db findLib ${partition}_view$index] ne "NULL"} {
    incr index
  }
  set copy $::out/views_in/${partition}_view$index.lef
  file mkdir [file dirname $copy]
  file copy -force build/$partition/views/$partition.lef $copy
  read_lef -library $copy
  set lib [$db findLib ${partition}_view$index]
  set new [$lib findMaster $partition]
  if {$new eq "NULL"} {
    error "views: build/$partition/views/$partition.lef has no MACRO $partition"
  }
  set before [master_shapes $old]
  set after [master_shapes $new]
  if {$before eq $after} {
    odb::dbLib_destroy $lib
    return
  }
  set old_lib [$old getLib]
  if {[llength [$old_lib getMasters]] != 1} {
    error "views: library [$old_lib getName] holds more than $partition"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $old} {
      if {![$inst swapMaster $new]} {
        error "views: [$inst getName] could not take the views' master of $partition"
      }
      incr swapped
    }
  }
  odb::dbLib_destroy $old_lib
  incr ::partition_master_swaps $swapped
  set differ [llength [struct_difference $before $after]]
  puts "views: $swapped instances of $partition took the master of build/$partition/views/$partition.lef\
    ($differ shapes differed)"
}

proc struct_difference {a b} {
  set only {}
  foreach item $a {
    if {[lsearch -exact -sorted $b $item] < 0} {
      lappend only $item
    }
  }
  foreach item $b {
    if {[lsearch -exact -sorted $a $item] < 0} {
      lappend only $item
    }
  }
  return $only
}

foreach partition $partition_masters {
  if {[[ord::get_db] findMaster $partition] eq "NULL"} {
    read_lef build/$partition/views/$partition.lef
  } else {
    sync_partition_master $partition
  }
  # The flow times hold on the partitions' earliest clock-to-output arcs, from a second library read with
  # -min (flow/lib/derated_arcs.tcl). Sign-off reads the first library alone.
  if {[info exists view_corners]} {
    foreach corner $view_corners {
      read_liberty -corner $corner -max build/$partition/views/${partition}_$corner.lib
      read_liberty -corner $corner -min build/$partition/views/${partition}_${corner}_min.lib
    }
  } else {
    set view_corner [expr {[info exists corner] ? $corner : "SS"}]
    read_liberty -max build/$partition/views/${partition}_$view_corner.lib
    read_liberty -min build/$partition/views/${partition}_${view_corner}_min.lib
  }
}
