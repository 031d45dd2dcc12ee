source flow/lib/kit.tcl
set corner $::env(CORNER)
read_db $out/4_place.odb
read_kit_libs [netlist_vts $::env(NETLIST)] $corner
set views $out/views
file mkdir $views

# TIMING VIEW CONSTRAINTS
# The driving cells come out because write_timing_model adds the clock port's driver to every arc. The
# source latency comes out because the top's own tree supplies it.
set handle [open $::env(SDC)]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $views/$level.views.sdc w]
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_clock_latency -source)} $line]} {
    continue
  }
  puts $handle $line
}
close $handle
read_sdc $views/$level.views.sdc
set_kit_rc
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
