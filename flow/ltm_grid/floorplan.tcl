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
# order the lanes lie beside the partition in the top. The gain buses leave south, level with the spine.
proc window_pins {window patterns} {
  lassign $window low high
  edge_pins left [expr {$low / $::height}] [expr {$high / $::height}] $patterns
}

set pin_sides {}
set pin_edge {}
window_pins [lindex $windows 0] {acc3_* acc2_*}
window_pins [lindex $windows end-1] {acc1_*}
window_pins [lindex $windows end] {acc0_*}
edge_pins bottom 0.02 0.70 {gain_*}
edge_pins bottom 0.72 0.98 {clk rst_n cfg_* sts_* scan_* test_mode}

set placement_density [expr {$utilization_target + 0.10}]
set scan_chains 6
set top_routing_layer M5
