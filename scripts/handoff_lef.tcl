set level $::env(LEVEL)
set folder $::env(HANDOFF_DIR)

# ABSTRACT
# The abstract is read over the kit's technology LEF alone, as a chip floorplan reads it.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $folder/$level/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FIGURE master missing"
  exit 1
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "FIGURE master $level"
puts "FIGURE class [$master getType]"
puts [format "FIGURE size %.3f %.3f" [expr {double([$master getWidth]) / $microns}] \
  [expr {double([$master getHeight]) / $microns}]]

# PINS
set handle [open $::env(WORK)/$level.lef.pins w]
set without_shapes 0
foreach terminal [$master getMTerms] {
  set boxes 0
  set layers {}
  foreach pin [$terminal getMPins] {
    foreach box [$pin getGeometry] {
      incr boxes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$boxes == 0} {
    incr without_shapes
  }
  puts $handle "[$terminal getName] [$terminal getSigType] [$terminal getIoType] [lsort -unique $layers]"
}
close $handle
puts "FIGURE pins [llength [$master getMTerms]]"
puts "FIGURE pins_without_shapes $without_shapes"
set obstructions {}
foreach box [$master getObstructions] {
  lappend obstructions [[$box getTechLayer] getName]
}
puts "FIGURE obstruction_layers [lsort -unique $obstructions]"
