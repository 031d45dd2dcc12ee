source flow/lib/kit.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

set site_width 0.054
set row_height 0.270

proc snap_x {value} {
  return [expr {round($value / $::site_width) * $::site_width}]
}

proc snap_y {value} {
  return [expr {round($value / $::row_height) * $::row_height}]
}

# Round a height up to whole row pairs, so that the rails line up in a copy mirrored in y.
proc row_pairs_up {value} {
  set pair [expr {2 * $::row_height}]
  return [expr {ceil($value / $pair - 1e-6) * $pair}]
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {first second} {
  set names [list [$first getName] [$second getName]]
  if {[$first getName] eq [$second getName]} {
    return 0
  }
  return [expr {[lindex [lsort -dictionary $names] 0] eq [$first getName] ? -1 : 1}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Area of the standard cells and of the blocks, in um2
proc cell_areas {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set std 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } else {
      set std [expr {$std + $area}]
    }
  }
  return [list $std $blocks]
}

# The core stays one row height inside the die. On the die edge pdngen would drop the rails' vias in y and
# turn the rail ends into supply pins in x.
proc init_outline {width height} {
  set inset $::row_height
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] -site asap7sc7p5t
  source $::kit/openRoad/make_tracks.tcl
}

# Place a block at (x, y) in um, lower left corner of its placed outline, and fix it.
# Blocks go exactly where they are asked to, so that abutting pairs meet. Callers snap to the rows.
# A block's pins must sit on the router's tracks, or its pins can't be reached (DRT-0255 at the RAMs'
# M4 pins). The kit's M4 tracks run at y = 12 nm + k 48 nm and its M5 tracks at x = 12 nm + k 48 nm, so
# the block moves by less than half a pitch until its first pin on each layer is centred on one.
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setLocation $x $y
  set offset [expr {round(0.012 * $dbu)}]
  set pitch [expr {round(0.048 * $dbu)}]
  set moved {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M4 M5} || $layer in $moved} {
          continue
        }
        set bbox [$iterm getBBox]
        if {$layer eq "M4"} {
          set centre [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        } else {
          set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        }
        set shift [expr {$offset - $centre}]
        set shift [expr {$shift - $pitch * round(double($shift) / $pitch)}]
        if {$layer eq "M4"} {
          set y [expr {$y + $shift}]
        } else {
          set x [expr {$x + $shift}]
        }
        $inst setLocation $x $y
        lappend moved $layer
      }
    }
  }
  $inst setPlacementStatus FIRM
}

proc block_box {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return $names
}

# Edge pins from a fraction to a fraction of the edge, counted from the lower or left end
proc edge_pins {edge from to patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {left right}} {
    set length [expr {[$die dy] / double($dbu)}]
  } else {
    set length [expr {[$die dx] / double($dbu)}]
  }
  set start [format %.3f [expr {$from * $length}]]
  set end [format %.3f [expr {$to * $length}]]
  set names [port_names $patterns]
  foreach name $names {
    if {[dict exists $::pin_edge $name]} {
      error "pin $name is given two edges"
    }
    dict set ::pin_edge $name $edge
  }
  set_io_pin_constraint -region $edge:$start-$end -pin_names $names
  lappend ::pin_sides [list $edge $from $to $names]
}

# Soft blockage, so that the placer keeps a channel clear without shutting it
proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Nets that cross a vertical cut line at x, pins on both sides
proc nets_across {x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cut [expr {round($x * $dbu)}]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
      set location [$iterm getAvgXY]
      if {[lindex $location 0] == 0} {
        continue
      }
      if {[lindex $location 1] < $cut} {
        set west 1
      } else {
        set east 1
      }
    }
    foreach bterm [$net getBTerms] {
      set location [$bterm getFirstPinLocation]
      if {[lindex $location 0] == 0} {
        continue
      }
      if {[lindex $location 1] < $cut} {
        set west 1
      } else {
        set east 1
      }
    }
    if {$west && $east} {
      incr count
    }
  }
  return $count
}

# Horizontal routing tracks per um on M2 and M4; M2 tracks on the rails are left out
proc horizontal_tracks_per_um {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round(10 * $::row_height * $dbu)}]
  set rail_pitch [expr {round($::row_height * $dbu)}]
  set total 0
  foreach layer_name {M2 M4} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    foreach y [$grid getGridY] {
      if {$y >= $span} {
        continue
      }
      if {$layer_name eq "M2" && $y % $rail_pitch == 0} {
        continue
      }
      incr total
    }
  }
  return [expr {$total / (10 * $::row_height)}]
}

# STAGE
set vts [netlist_vts $::env(NETLIST)]
read_kit_lefs [lsort -unique [concat $vts $repair_vts]]
read_kit_libs $vts SS
if {$level eq "ltm_top"} {
  source flow/lib/views.tcl
}
read_verilog $::env(NETLIST)
link_design $level
exclude_cells

swap_scan_flops
read_sdc $::env(SDC)
set_kit_rc
set pin_sides {}
set pin_spacing 2                ;# tracks between pins
source flow/$level/floorplan.tcl

# TAPS
# Rows are cut around the blocks by the keep-out, and every row left gets end caps and taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $block_keepout 0] -halo_width_y [lindex $block_keepout 1]

# PINS
# A partition's pins on its north and south edges are M5, as are its supply straps, which pdngen draws
# later. Pins beside a strap broke spacing in the grid (r16), so each strap pair is kept clear of them.
set strap_exclusions {}
if {$level ne "ltm_top"} {
  lassign $partition_straps strap_offset strap_width strap_spacing strap_pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double($dbu)}]
  set x [expr {[$core xMin] / double($dbu) + $strap_offset}]
  while {$x < $die_width} {
    set low [expr {max(0.0, $x - $strap_clearance)}]
    set high [expr {min($die_width, $x + 2 * $strap_width + $strap_spacing + $strap_clearance)}]
    foreach edge {top bottom} {
      lappend strap_exclusions -exclude [format "%s:%.3f-%.3f" $edge $low $high]
    }
    set x [expr {$x + $strap_pitch}]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $pin_spacing -min_distance_in_tracks {*}$strap_exclusions

# CHECKS
check_blocks
write_floorplan_settings $reports/floorplan_settings.rpt
write_db $out/1_floorplan.odb

# REPORTS
report_stage 1_floorplan
report_timing_stage 1_floorplan
