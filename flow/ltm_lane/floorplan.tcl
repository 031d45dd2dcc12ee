# SETTINGS
set utilization_target 0.52
set crossing_share 0.60          ;# of the horizontal tracks beside the line buffers
set crossing_growth 1.15         ;# nets that scan stitching and repair add, 322 to 363 on the placed lane
set plan_height 100.0
set west_zone 10.0               ;# input skid and luma, west of the line buffers
set controller_channel 14.0      ;# between the two buffers of a pair
set accumulator_gap 12.0         ;# from the last line buffer to the accumulator
set east_zone_min 40.0           ;# slice, curve, blend and apply
set block_keepout {2.0 2.0}
set frozen_outline {241.866 103.680}  ;# um, at RTL freeze

# LINE BUFFER PAIRS
# Each pair stands on either side of its controller with both pin edges facing it, and the two pairs
# stand back to back, so no RAM bus passes another RAM. The pairs follow the RTL hierarchy where it
# holds two buffers under each parent, otherwise instance name order.
set buffers [insts_of_master fakeram_256x128]
if {[llength $buffers] != 4} {
  error "lane: [llength $buffers] line buffers found, 4 expected"
}
set parents {}
foreach buffer $buffers {
  dict lappend parents [join [lrange [split [$buffer getName] /] 0 end-2] /] $buffer
}
set pairs {}
if {[dict size $parents] == 2 && [llength [lindex [dict values $parents] 0]] == 2} {
  set pairs [dict values $parents]
} else {
  set pairs [list [lrange $buffers 0 1] [lrange $buffers 2 3]]
}
set accumulator [insts_of_master fakeregfile_128x64]
if {[llength $accumulator] != 1} {
  error "lane: [llength $accumulator] accumulator register files found, 1 expected"
}
lassign [master_size fakeram_256x128] buffer_width buffer_height
lassign [master_size fakeregfile_128x64] accumulator_width accumulator_height

proc place_lane {width height} {
  global pairs accumulator buffer_width buffer_height accumulator_width accumulator_height
  init_outline $width $height
  set y [snap_y [expr {($height - $buffer_height) / 2}]]
  set x [snap_x $::west_zone]
  foreach pair $pairs {
    place_block [lindex $pair 0] $x $y MY
    set x [snap_x [expr {$x + $buffer_width + $::controller_channel}]]
    place_block [lindex $pair 1] $x $y R0
    set x [expr {$x + $buffer_width}]
  }
  place_block $accumulator [snap_x [expr {$x + $::accumulator_gap}]] \
    [snap_y [expr {($height - $accumulator_height) / 2}]] R0

  # PINS
  # Pixels enter west and leave east. Everything that talks to the spine is on the south edge, which
  # faces the spine in lanes 0 and 1 and, mirrored, in lanes 2 and 3.
  set ::pin_sides {}
  set ::pin_edge {}
  clear_io_pin_constraints
  edge_pins left 0.25 0.75 {pix_in_*}
  edge_pins right 0.25 0.75 {pix_out_*}
  # The eviction and status pins sit under the splat and input registers that drive them. Each chain's
  # scan pins sit under its own strip of flops, since chains are cut west to east.
  edge_pins bottom 0.02 0.28 {cfg_* lane_index* rst_n scan_en test_mode}
  edge_pins bottom 0.29 0.36 {sts_*}
  edge_pins bottom 0.37 0.39 {clk}
  edge_pins bottom 0.40 0.55 {acc_*}
  edge_pins bottom 0.56 0.98 {refill_*}
  set chains [llength [get_ports {scan_in[*]}]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set middle [expr {($chain + 0.5) / $chains}]
    edge_pins bottom [expr {$middle - 0.01}] [expr {$middle + 0.01}] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
}

set placement_density [expr {$utilization_target + 0.10}]

# AREA
lassign [cell_areas] std_area ram_area
set tap_area [expr {0.005 * $std_area}]
set logic_width [expr {$west_zone + 4 * $buffer_width + 2 * $controller_channel + $accumulator_gap + \
  $accumulator_width + $east_zone_min}]

# LANE HEIGHT
# Above and below the buffers only M2 and M4 run east to west, and the nets that must pass a buffer may take
# 60% of those tracks. A trial placement at a height, timing-driven like the placement stage, counts those
# nets, which gives the height they need. The trial has no scan chains, port buffers or repair buffers,
# which add about 15% to the count, so the count is grown by that much.
# The trials go on from the planned height until the count at a height fits that height, and the lowest
# height that fits is kept.
proc lane_width {height} {
  global std_area ram_area tap_area utilization_target logic_width
  return [snap_x [expr {max($logic_width, ($std_area + $ram_area + $tap_area) / ($utilization_target * $height))}]]
}

proc nets_past_buffers {height} {
  place_lane [lane_width $height] $height
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
  global_placement -skip_io -routability_driven -timing_driven -density $::placement_density
  set crossing 0
  foreach buffer $::buffers {
    lassign [block_box $buffer] x1 y1 x2 y2
    set crossing [expr {max($crossing, [nets_across [expr {($x1 + $x2) / 2}]])}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  return $crossing
}

set height [row_pairs_up $plan_height]
set fitting {}
set derivation [open $reports/lane_height.rpt w]
for {set trial 1} {$trial <= 4} {incr trial} {
  set crossing [nets_past_buffers $height]
  if {$trial == 1} {
    set tracks_per_um [horizontal_tracks_per_um]
    puts $derivation "horizontal_tracks_per_um [format %.2f $tracks_per_um]"
    puts $derivation "track_share $crossing_share"
    puts $derivation "crossing_growth $crossing_growth"
    puts $derivation "buffer_height_um $buffer_height"
  }
  set strips [expr {$crossing_growth * $crossing / ($crossing_share * $tracks_per_um)}]
  set needed [row_pairs_up [expr {$buffer_height + $strips}]]
  set line [format "trial %d height_um %.3f crossing_nets %d strip_height_um %.2f needed_height_um %.3f" \
    $trial $height $crossing $strips $needed]
  puts $derivation $line
  puts "lane height: $line"
  if {$needed <= $height} {
    lappend fitting $height
    if {$needed > $height - 1.0} {
      break
    }
  }
  if {$needed in [concat $fitting [list $height]]} {
    break
  }
  set height $needed
}
if {$fitting eq {}} {
  set height $needed
} else {
  set height [tcl::mathfunc::min {*}$fitting]
}
set derived_height $height
set derived_width [lane_width $height]
puts $derivation [format "derived_height_um %.3f" $height]
puts $derivation [format "derived_width_um %.3f" $derived_width]

# OUTLINE
# The lane takes the outline frozen at RTL freeze (plan, "Floorplan"). The derivation above is kept as a
# report: on r28's netlist it asked for 105.840 um, and a trial at the frozen 103.680 um had no overflow at
# placement or global route, where r28's derived 224.802 x 105.840 um had 159 (r34).
lassign $frozen_outline width height
puts $derivation [format "lane_height_um %.3f" $height]
puts $derivation [format "lane_width_um %.3f" $width]
puts $derivation [format "std_cell_area_um2 %.1f" $std_area]
puts $derivation [format "ram_area_um2 %.1f" $ram_area]
close $derivation
puts [format "lane outline: %.3f x %.3f um (derived %.3f x %.3f um)" $width $height $derived_width $derived_height]

# FLOORPLAN
place_lane $width $height
set scan_chains 6
set top_routing_layer M5
