source flow/lib/kit.tcl
source flow/lib/report.tcl
read_stage 1_floorplan
set block_keepout [floorplan_setting block_keepout]
if {$level eq "ltm_top"} {
  source flow/lib/views.tcl
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "ltm_top"} {
  # PARTITION GRID
  # Rails on M1 and M2 and straps on M5, which also cross the RAMs' M4 supply bars. The straps are the
  # partition's supply pins, where the top lands its own grid.
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters \
    -halo [concat $block_keepout $block_keepout] -grid_over_boundary
  add_pdn_connect -grid rams -layers {M4 M5}
} else {
  # TOP GRID
  # M8 and M9 carry the mesh. M6 and M7 join it to the partitions' M5 pins and to the top's own straps.
  # The V6 and V8 cut pitches keep pdngen's via arrays inside the deck's spacing rules.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 6.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 6.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # partitions land on M6 through their M5 pins
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M5 M6}

  define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_128x64} \
    -halo [concat $block_keepout $block_keepout] -grid_over_boundary
  add_pdn_connect -grid banks -layers {M4 M5}
}

pdngen

# CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/pdn_$net.rpt
}
write_db $out/2_pdn.odb

# REPORTS
read_sdc $::env(SDC)
report_stage 2_pdn
report_timing_stage 2_pdn
