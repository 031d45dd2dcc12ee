# SETTINGS
set utilization_target 0.52
set logic_zone 40.0              ;# between the columns, for the memory buses running north and south
set block_keepout {2.0 2.0}
set south_strip 12.0             ;# configuration, status and clock logic
set pin_spacing 1                ;# an eviction bus fills a 4 um gap of the west column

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

# Each column is spread evenly over the height above the south strip.
set windows {}
foreach column [list $west_rams $east_rams] orient {MY R0} x [list 0.0 [snap_x [expr {$width - $ram_width}]]] {
  set count [llength $column]
  set gap [expr {($height - $south_strip - $count * $ram_height) / ($count + 1)}]
  set y [expr {$south_strip + $gap}]
  set bottom 0.0
  foreach ram $column {
    place_block $ram $x [snap_y $y] $orient
    if {$orient eq "MY"} {
      lappend windows [list $bottom [expr {[snap_y $y] - [lindex $block_keepout 1]}]]
      set bottom [expr {[snap_y $y] + $ram_height + [lindex $block_keepout 1]}]
    }
    set y [expr {$y + $ram_height + $gap}]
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

# The pin placer packs a bus on neighbouring tracks, which the 4 um gaps of the west column need but the
# south edge can't take, so the gain pins are spread by hand over every free M5 track there.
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
