# Fill, detailed route and the stage's database and reports. Every row is filled, decaps first, as the kit's
# deck asks. The fill goes in ahead of the router, since decaps added after routing can break spacing to
# its wires. Fill of each Vt in use lets the filler match the implant of the cells beside a gap. The
# router stops after end_iter iterations, with or without markers left.
proc fill_and_route {stage {end_iter 20}} {
  set fill_cells {}
  foreach vt $::repair_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  detailed_route -output_drc $::reports/$stage.drc.rpt -droute_end_iter $end_iter -verbose 1
  check_antennas -report_file $::reports/$stage.antenna.rpt
  write_db $::out/$stage.odb

  estimate_parasitics -placement
  report_stage $stage
}
