# SETTINGS
set aspect 1.6                   ;# height over width
set channel 11.88                ;# between partitions, 44 rows, within the 12 um allowed
set edge_margin 12.0             ;# port buffers and the pixel wires along the west and east edges
set spine_strip 6.0              ;# above and below the gain banks
set bank_channel 8.0             ;# shared pin channel of a bank pair
set block_keepout {2.0 2.0}
set utilization_target 0.52

# PARTITIONS AND BANKS
set lanes {}
foreach index {0 1 2 3} {
  set lane [[ord::get_db_block] findInst u_lane$index]
  if {$lane eq "NULL" || [[$lane getMaster] getName] ne "ltm_lane"} {
    error "top: u_lane$index is not an ltm_lane"
  }
  lappend lanes $lane
}
set grid [[ord::get_db_block] findInst u_grid]
if {$grid eq "NULL"} {
  error "top: u_grid not found"
}
set banks [insts_of_master fakeram7_128x64]
if {[llength $banks] != 8} {
  error "top: [llength $banks] gain banks found, 8 expected"
}
lassign [master_size ltm_lane] lane_width lane_height
lassign [master_size ltm_grid] grid_width grid_height
lassign [master_size fakeram7_128x64] bank_width bank_height

# OUTLINE
# The west column stacks lane 0, lane 1, the spine, lane 2 and lane 3. The outline is stretched to 1.6:1, and
# any height beyond the stack goes to the spine, where the crossbar lives.
set spine_height [row_pairs_up [expr {$bank_height + 2 * $spine_strip}]]
set width [snap_x [expr {2 * $edge_margin + $lane_width + $channel + $grid_width}]]
set stack_height [expr {2 * $edge_margin + 4 * $lane_height + 4 * $channel + $spine_height}]
set height [row_pairs_up [expr {max($stack_height, $aspect * $width)}]]
if {$height / $width > $aspect + 0.01} {
  set width [snap_x [expr {$height / $aspect}]]
}
set spine_height [expr {$height - $stack_height + $spine_height}]
puts [format "top outline: %.3f x %.3f um (%.3f:1), spine %.2f um" $width $height [expr {$height / $width}] $spine_height]
init_outline $width $height

# WEST COLUMN
# Lanes 2 and 3 are mirrored in y, so that their spine-side pins face the spine like those of lanes 0 and 1.
set lane_x [snap_x $edge_margin]
set x $lane_x
set y [snap_y [expr {$height - $edge_margin - $lane_height}]]
place_block [lindex $lanes 0] $x $y R0
set y [expr {$y - $channel - $lane_height}]
place_block [lindex $lanes 1] $x $y R0
set spine_top [expr {$y - $channel}]
set spine_bottom [expr {$spine_top - $spine_height}]
set y [expr {$spine_bottom - $channel - $lane_height}]
place_block [lindex $lanes 2] $x $y MX
set y [expr {$y - $channel - $lane_height}]
place_block [lindex $lanes 3] $x $y MX

# SPINE
# Four bank pairs, each pair's pin edges facing a shared channel, spread evenly along the lanes' width.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_gap [expr {($lane_width - 4 * $pair_width) / 4}]
set bank_y [expr {($spine_top + $spine_bottom - $bank_height) / 2}]
set x [expr {$edge_margin + $pair_gap / 2}]
foreach {west east} $banks {
  place_block $west [snap_x $x] [snap_y $bank_y] MY
  place_block $east [snap_x [expr {$x + $bank_width + $bank_channel}]] [snap_y $bank_y] R0
  set x [expr {$x + $pair_width + $pair_gap}]
}

# EAST COLUMN
# The grid partition is placed north, level with lanes 0 and 1. The APB block is placed south of it, by
# the placer.
set grid_x [expr {$lane_x + $lane_width + $channel}]
place_block $grid [expr {floor($grid_x / $site_width) * $site_width}] [snap_y [expr {$height - $edge_margin - $grid_height}]] R0

# PINS
# Each lane's pixel slice enters and leaves at the lane's own height.
set pin_sides {}
set pin_edge {}
foreach index {0 1 2 3} {
  lassign [block_box [lindex $lanes $index]] x1 y1 x2 y2
  set low [expr {($y1 + 0.2 * $lane_height) / $height}]
  set high [expr {($y2 - 0.2 * $lane_height) / $height}]
  set first [expr {36 * $index}]
  set last [expr {36 * $index + 35}]
  set slice {}
  set outputs {}
  foreach signal {valid ready sof eol} {
    lappend slice "pix_in_$signal\[$index\]"
    lappend outputs "pix_out_$signal\[$index\]"
  }
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend slice "pix_in_data\[$bit\]"
    lappend outputs "pix_out_data\[$bit\]"
  }
  edge_pins left $low $high $slice
  edge_pins right $low $high $outputs
}
set spine_low [expr {$spine_bottom / $height}]
set spine_high [expr {$spine_top / $height}]
edge_pins left $spine_low $spine_high {clk rst_n}
edge_pins bottom [expr {($grid_x) / $width}] 0.98 {pclk presetn apb_* scan_* test_mode}

# CONSTANT OUTPUTS
# Synthesis drives every constant output through a buffer from one shared tie cell, so the placer pulled the
# buffers of the unused read data bits toward the tie, and their outputs crossed the top at up to 1.46 ns of
# slew (r32). Each such buffer gets a tie of its own, which the placer keeps beside the pin. The scan
# outputs are left out, since the chains take them over.
set tied 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  foreach driver [[$bterm getNet] getITerms] {
    set buffer [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set input [$buffer findITerm A]
    set tie_master ""
    foreach source [[$input getNet] getITerms] {
      if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        set tie_master [[$source getInst] getMaster]
      }
    }
    if {$tie_master eq ""} {
      continue
    }
    regsub -all {[][]} [$bterm getName] _ name
    set tie [odb::dbInst_create [ord::get_db_block] $tie_master tie_$name]
    set tie_net [odb::dbNet_create [ord::get_db_block] tie_net_$name]
    $input disconnect
    $input connect $tie_net
    foreach output [$tie getITerms] {
      if {[$output isOutputSignal]} {
        $output connect $tie_net
      }
    }
    incr tied
  }
}
puts "top: $tied constant outputs given ties of their own"

# FENCES
# Two fences hold parts of the top's own logic during global placement only: the place stage takes them
# away before repair, so that repair and clock buffers, which join no group, can stand anywhere.
proc fence {name box patterns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set fenced 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr fenced
        break
      }
    }
  }
  if {$fenced == 0} {
    error "top: fence $name holds no cell"
  }
  puts [format "top: %d cells in fence %s, (%.1f, %.1f) to (%.1f, %.1f) um" $fenced $name {*}$box]
}

# The APB block goes south of the grid, where the plan puts it. Left to the placer, which runs with -skip_io
# so that no pin pulls on it, it sat at (206, 265) um in the spine with the configuration block, and the
# spine's east end, x 200 to 245 um, held the placement's 609 overflow and the routes that the ECO's
# re-route took 400 um round (r35). A strip along the south edge stays outside it for the APB pins' port
# buffers. The curve points follow the APB block of themselves, with which they share 2,046 nets.
fence apb_fence [list [expr {$grid_x + 2.0}] [expr {$edge_margin + 12.0}] [expr {$width - $edge_margin}] \
  [expr {$spine_bottom - 2.0}]] {u_apb/* u_apb_reset/*}

# The geometry registers drive the lanes' configuration pins, which sit 36 to 51 um from each lane's west
# end on its spine-side edge. Pulled east with the APB block, they missed by 130 ps at global route: they
# are held above the first two bank pairs' inner banks, between the pairs' pin channels, under lane 1's pins.
set bank_top [expr {$bank_y + $bank_height}]
fence geometry_fence [list [expr {$edge_margin + $pair_gap / 2 + $bank_width + $bank_channel}] \
  [expr {$bank_top + 1.0}] [expr {$edge_margin + 3 * $pair_gap / 2 + $pair_width + $bank_width}] \
  [expr {$spine_top + $channel - 1.0}]] {u_config/u_geometry/*}

# The placer's target density. At 0.70 (r30) the spine's busiest 10 um bins held 86% cells after placement and
# 95 to 97% once the tree's and the repairs' buffers were in, and detailed routing began with 54,212
# markers, against the lane's 16,672 at 0.62; 0.60 leaves room for those buffers.
set placement_density 0.60
set scan_chains 8
set top_routing_layer M7
