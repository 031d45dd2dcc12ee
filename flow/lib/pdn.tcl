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

if {![file exists flow/$level/pdn.tcl]} {
  # PARTITION GRID
  # Rails on M1 and M2 and straps on M5, which also cross the RAMs' M4 supply bars. The straps are the
  # partition's supply pins, where the top lands its own grid. Most of the drop is along the 18 nm rails to
  # the nearest strap and in the M2 to M5 via stacks, so the strap pitch sets it: 5.4 um gave 0.97% in the
  # lane, and the pitch is derived in the plan.
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  lassign $partition_straps strap_offset strap_width strap_spacing strap_pitch
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_masters \
    -halo [concat $block_keepout $block_keepout] -grid_over_boundary
  add_pdn_connect -grid rams -layers {M4 M5}
} else {
  source flow/$level/pdn.tcl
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
