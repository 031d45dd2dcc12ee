set partition_masters {ltm_lane ltm_grid}

foreach partition $partition_masters {
  if {[[ord::get_db] findMaster $partition] eq "NULL"} {
    read_lef build/$partition/views/$partition.lef
  }
  read_liberty build/$partition/views/${partition}_SS.lib
}
