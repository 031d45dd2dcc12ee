# TOP GRID
# The mesh is fed from the bump array of scripts/ir_bumps.py. Every bump centre lies midway between a VSS
# and a VDD M9 strap, so each 16 um pad covers three 1.7 um straps of its own net. M9 stays under the deck's
# 2 um maximum width (M9.W.5), which the 4.4 um straps of r32 broke along their whole length, and 1 um apart
# (M9.S.8). M8 spreads the current across the M9 straps, and M6 and M7 join it to the partitions' M5 pins
# and to the top's own straps. The V6 and V8 cut pitches keep pdngen's via arrays inside the deck's spacing
# rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# M6 crosses each partition's M5 pins every 10.8 um. signoff joins a partition's whole current to the
# middle of its supply pins, so three wide pairs also straddle that line: a 0.544 um strap takes a 16-cut
# V5 array on each pin, where a 0.288 um strap gets two bar cuts.
foreach partition $partition_masters {
  set low {}
  set high {}
  foreach pin [[[[ord::get_db] findMaster $partition] findMTerm VDD] getMPins] {
    foreach box [$pin getGeometry] {
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0 \
    / [[ord::get_db_tech] getDbUnitsPerMicron]}]

  define_pdn_grid -name $partition -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0} \
    -grid_over_boundary
  add_pdn_stripe -grid $partition -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
    -offset [expr {fmod($middle - 5.4, 10.8)}]
  add_pdn_stripe -grid $partition -layer M6 -width 0.544 -spacing 0.096 -pitch 1.28 \
    -offset [expr {$middle - 1.6}] -number_of_straps 3
  add_pdn_connect -grid $partition -layers {M5 M6}
  add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch {0.078 0.078}
}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_128x64} \
  -halo [concat $block_keepout $block_keepout] -grid_over_boundary
add_pdn_connect -grid banks -layers {M4 M5}
