# TOP PLACEMENT STEPS
# Sourced by the place stage after each global placement of the top.

# CONSTANT OUTPUTS AT THEIR PINS
# Each constant output has a tie and a buffer of its own (floorplan stage). Nothing pulls them toward the
# pin, since the placer runs with -skip_io: in r35 they stayed at (327, 433) um, 433 um from their pins,
# and apb_prdata[24] had 1,572 ps of slew. Both go to the pin here, and detailed placement legalizes them.
proc place_constant_outputs {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach tie [$block getInsts] {
    if {![string match tie_* [$tie getName]]} {
      continue
    }
    set port ""
    set buffer ""
    foreach iterm [$tie getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set buffer [$load getInst]
        }
      }
    }
    if {$buffer eq ""} {
      error "top: tie [$tie getName] drives no buffer"
    }
    set output [$buffer findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] != 1} {
      error "top: tie [$tie getName] does not reach one output port through [$buffer getName]"
    }
    set box [[lindex [[$output getNet] getBTerms] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 600)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr moved
  }
  puts "top: $moved constant outputs' ties and buffers placed at their pins"
}

# FENCES
# The floorplan stage's fences serve global placement only.
proc remove_fences {} {
  set block [ord::get_db_block]
  set removed 0
  foreach group [$block getGroups] {
    if {[string match *_fence [$group getName]]} {
      odb::dbGroup_destroy $group
      incr removed
    }
  }
  foreach region [$block getRegions] {
    if {[string match *_fence [$region getName]]} {
      odb::dbRegion_destroy $region
      incr removed
    }
  }
  if {$removed != 4} {
    error "top: $removed parts of the two fences found, 4 expected"
  }
  puts "top: the fences are taken away"
}
