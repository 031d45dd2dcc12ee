# Slow and fast corners in one session, for the tree and the repairs after it
proc read_kit_corners {vts corners} {
  source $::kit/liberty_suppressions.tcl
  define_corners {*}$corners
  set dir $::kit/lib/NLDM
  foreach corner $corners {
    foreach vt $vts {
      set name [dict get $::vt_names $vt]
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $dir/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    # The RAMs have a typical view only, which the SDC derates.
    foreach master $::ram_masters {
      read_liberty -corner $corner $dir/$master.lib
    }
  }
}

# A stage after placement: both corners, the partitions' views at the top, and the level's layers
proc read_corner_stage {stage} {
  read_db $::out/$stage.odb
  set ::view_corners {SS FF}
  read_kit_corners [lsort -unique [concat [netlist_vts $::env(NETLIST)] $::repair_vts]] $::view_corners
  exclude_cells
  if {$::level eq "ltm_top"} {
    uplevel #0 source flow/lib/views.tcl
  }
  if {$stage ne "4_place"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  if {$stage ne "4_place"} {
    set_propagated_clock [all_clocks]
  }
  set_kit_rc
  set ::top_layer [floorplan_setting top_routing_layer]
  # Clock nets keep to the upper layers: M4 and M5 in a partition, M5 to M7 at the top, where the trunk
  # runs its long east-west spans on M6.
  if {$::level eq "ltm_top"} {
    set_routing_layers -signal M2-$::top_layer -clock M5-$::top_layer
  } else {
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
  }
}
