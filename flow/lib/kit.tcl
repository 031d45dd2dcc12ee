set kit $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out build/$level
set reports $out/reports
file mkdir $reports
set_thread_count $::env(THREADS)

set vt_suffixes {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set repair_vts {L SL}                ;# from the tree on, repair may swap critical cells to SLVT
set ram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}

# Vts in use, read from the netlist so that an SLVT swap needs no flow change
proc netlist_vts {netlist} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set found {}
  foreach vt $::vt_suffixes {
    if {[regexp "_ASAP7_75t_${vt}\[ \\t\]" $text]} {
      lappend found $vt
    }
  }
  if {"L" ni $found} {
    lappend found L
  }
  return $found
}

proc read_kit_lefs {vts} {
  read_lef $::kit/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::ram_masters {
    read_lef $::kit/lef/$master.lef
  }
}

# corner is SS or FF
proc read_kit_libs {vts corner} {
  source $::kit/liberty_suppressions.tcl
  set dir $::kit/lib/NLDM
  foreach vt $vts {
    set name [dict get $::vt_names $vt]
    foreach group {AO OA SIMPLE} {
      read_liberty $dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    read_liberty $dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  foreach master $::ram_masters {
    read_liberty $dir/$master.lib
  }
}

# The platform's own exclusions, which repair and port buffering must keep too. Needs a linked design.
proc exclude_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
}

proc read_stage {stage} {
  read_db $::out/$stage.odb
  read_kit_libs [netlist_vts $::env(NETLIST)] SS
  exclude_cells
}

# PARTITION STRAPS
# The partitions' M5 supply straps in um: offset from the core, width, spacing and pitch of each net. The
# via stacks under them take M3 and M4 tracks. On the lane's derived outline a pitch of 2.7 um left global
# routes that missed setup by 490 ps, against 116 ps at 5.4 um, and the lane kept 5.4 um and missed its
# IR drop (0.98%). On its frozen outline the lane routes globally with no overflow at 2.7 um as well, with
# timing no worse than at 5.4 um (r39), so both partitions take 2.7 um. The floorplan keeps the edge pins
# clear of the straps, by more than the few nanometres that pdngen moves one.
set partition_straps [list 1.5 0.12 0.072 2.7]
set strap_clearance 0.216

# RC
proc set_kit_rc {} {
  source $::kit/setRC.tcl
  # Clock nets are estimated on M5, where the tree is built, and not with the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

# Settings that the floorplan stage stored in the database
proc floorplan_setting {name} {
  set property [odb::dbStringProperty_find [ord::get_db_block] flow_settings]
  if {$property eq "NULL"} {
    error "the database holds no floorplan settings"
  }
  foreach line [split [$property getValue] "\n"] {
    if {[lindex $line 0] eq $name} {
      return [lrange $line 1 end]
    }
  }
  error "floorplan setting $name is missing"
}
