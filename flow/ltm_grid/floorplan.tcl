# SETTINGS
set utilization_target 0.52
set logic_zone 40.0              ;# between the columns, for the memory buses running north and south
set block_keepout {2.0 2.0}
set south_strip 12.0             ;# configuration, status and clock logic
set pin_spacing 2                ;# two M4 tracks between edge pins, as the floorplan check holds

# RAM COLUMNS
# The RAMs stand in two columns along the west and east edges, pins facing the logic between them, so no
# RAM bus crosses a RAM. The west column holds the smaller half, and the eviction buses from the lanes pass
# it in the gaps between its RAMs.
set rams [insts_of_master fakeram_256x64]
set ram_count [llength $rams]
if {$ram_count < 8 || $ram_count > 14} {
  error "grid: $ram_count count and sum RAMs found, 8 to 14 expected"
}
set west_count [expr {$ram_count / 2}]
set west_rams [lrange $rams 0 [expr {$west_count - 1}]]
set east_rams [lrange $rams $west_count end]
lassign [master_size fakeram_256x64] ram_width ram_height

# AREA
# The width is set by the logic zone and the height by the utilization. A narrower zone (24 um at 300 um
# tall) overflowed M3 with the memory buses.
lassign [cell_areas] std_area ram_area
set tap_area [expr {0.005 * $std_area}]
set width [snap_x [expr {2 * $ram_width + $logic_zone}]]
set height [row_pairs_up [expr {($std_area + $ram_area + $tap_area) / ($utilization_target * $width)}]]
set east_count [llength $east_rams]
set column_height [expr {$east_count * $ram_height + $south_strip + ($east_count + 1) * 6.0}]
if {$column_height > $height} {
  set height [row_pairs_up $column_height]
}
puts [format "grid outline: %.3f x %.3f um, %.1f um of logic between the columns" $width $height \
  [expr {$width - 2 * $ram_width}]]

init_outline $width $height

# The east column is spread evenly over the height above the south strip. The west column's gaps are sized
# for the eviction pins they take at two tracks apart (the floorplan check's pitch): the gap below its last
# RAM and the space above it hold lanes 1 and 0, 64 pins each (6.1 um of M4) inside the keepouts and a
# 2 um margin, the space below the first RAM, over the south strip, holds lanes 3 and 2, and the middle gaps
# take what is left, no less than the keepouts and a routing channel.
set eviction_gap [expr {64 * 2 * 0.048 + 2 * [lindex $block_keepout 1] + 2.0}]
set windows {}
foreach column [list $west_rams $east_rams] orient {MY R0} x [list 0.0 [snap_x [expr {$width - $ram_width}]]] {
  set count [llength $column]
  set free [expr {$height - $south_strip - $count * $ram_height}]
  set even [expr {$free / ($count + 1)}]
  if {$orient eq "MY"} {
    # gaps from south to north: over the strip, the middle ones, and the one below the last RAM; the space
    # above the last RAM is what remains, eviction_gap again
    set first 4.0
    set middle [expr {($free - $first - 2 * $eviction_gap) / ($count - 2)}]
    if {$middle < 2 * [lindex $block_keepout 1] + 1.0} {
      error "grid: the west column leaves [format %.2f $middle] um between its middle RAMs"
    }
    set gaps [concat [list $first] [lrepeat [expr {$count - 2}] $middle] [list $eviction_gap]]
  } else {
    set gaps [lrepeat $count $even]
  }
  set y $south_strip
  set bottom 0.0
  foreach ram $column gap $gaps {
    set y [expr {$y + $gap}]
    place_block $ram $x [snap_y $y] $orient
    if {$orient eq "MY"} {
      lappend windows [list $bottom [expr {[snap_y $y] - [lindex $block_keepout 1]}]]
      set bottom [expr {[snap_y $y] + $ram_height + [lindex $block_keepout 1]}]
    }
    set y [expr {$y + $ram_height}]
  }
  if {$orient eq "MY"} {
    lappend windows [list $bottom $height]
  }
}

# PINS
# The eviction buses enter the west column's gaps, from south to north lanes 3 and 2, then 1 and 0, in the
# order the lanes lie beside the partition in the top. The gain buses take the whole south edge, two tracks
# apart and clear of the straps, and the clock pin sits at its west end, nearest the spine. Configuration,
# status and scan leave east, beside the south strip that serves them.
proc window_pins {window patterns} {
  lassign $window low high
  edge_pins left [expr {$low / $::height}] [expr {$high / $::height}] $patterns
}

set pin_sides {}
set pin_edge {}
window_pins [lindex $windows 0] {acc3_* acc2_*}
window_pins [lindex $windows end-1] {acc1_*}
window_pins [lindex $windows end] {acc0_*}
edge_pins bottom 0.01 0.03 {clk}
# The east RAM column stands flush with the edge and blocks M4, so these pins stay in the south strip.
edge_pins right 0.01 [expr {($south_strip - 1.0) / $height}] {rst_n cfg_* sts_* scan_* test_mode}

# The pin placer keeps two tracks between pins; the south edge takes more than the placer's strap exclusions
# leave, so the gain pins are spread by hand over every free M5 track there, two tracks apart or more.
lassign $partition_straps strap_offset strap_width strap_spacing strap_pitch
set core_x [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0}]
set tracks {}
for {set x [expr {0.012 + 0.048 * ceil((0.04 * $width - 0.012) / 0.048)}]} {$x < 0.98 * $width} {set x [expr {$x + 0.048}]} {
  set into_pitch [expr {fmod($x - $core_x - $strap_offset + $strap_clearance, $strap_pitch)}]
  if {$into_pitch > 2 * $strap_width + $strap_spacing + 2 * $strap_clearance} {
    lappend tracks $x
  }
}
set gain_pins [lsort -dictionary [port_names {gain_*}]]
set step [expr {([llength $tracks] - 1) / double([llength $gain_pins] - 1)}]
if {$step < 2.0} {
  error "grid: [llength $gain_pins] gain pins on [llength $tracks] free tracks of the south edge"
}
set index 0
foreach name $gain_pins {
  set x [lindex $tracks [expr {int(round($index * $step))}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084}
  dict set pin_edge $name bottom
  incr index
}
lappend pin_sides [list bottom 0.04 0.98 $gain_pins]

set placement_density [expr {$utilization_target + 0.10}]
set scan_chains 6
set top_routing_layer M5
