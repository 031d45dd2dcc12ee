set partition_masters {ltm_lane ltm_grid}

foreach partition $partition_masters {
  if {[[ord::get_db] findMaster $partition] eq "NULL"} {
    read_lef build/$partition/views/$partition.lef
  }
  if {[info exists view_corners]} {
    foreach corner $view_corners {
      read_liberty -corner $corner build/$partition/views/${partition}_$corner.lib
    }
  } else {
    read_liberty build/$partition/views/${partition}_[expr {[info exists corner] ? $corner : "SS"}].lib
  }
}
