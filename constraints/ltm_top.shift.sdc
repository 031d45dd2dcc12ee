# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# MODE
# Shift mode: scan enable and the reset synchronizer bypass are on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# PIXEL STREAMS
set pixel_in [get_ports {pix_in_valid[*] pix_in_data[*] pix_in_sof[*] pix_in_eol[*] pix_out_ready[*]}]
set_input_delay {*}$main -max 5000 $pixel_in
set_input_delay {*}$main -min 0 $pixel_in
set pixel_out [get_ports {pix_in_ready[*] pix_out_valid[*] pix_out_data[*] pix_out_sof[*] pix_out_eol[*]}]
set_output_delay {*}$main -max 5000 $pixel_out
set_output_delay {*}$main -min 0 $pixel_out

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# SCAN
# Chains are numbered by clock name, so the top's own chains 0 to 4 hold clk flops and 5 to 7 pclk flops,
# and the partitions' chains 8 to 37 are all clk. Each port is timed on its chain's clock, which keeps its
# hold check.
set main_chains {0 1 2 3 4}
for {set chain 8} {$chain < 38} {incr chain} {
  lappend main_chains $chain
}
set scan_main [get_ports [lmap chain $main_chains {format "scan_in\[%d\]" $chain}]]
set scan_main_out [get_ports [lmap chain $main_chains {format "scan_out\[%d\]" $chain}]]
set scan_apb [get_ports {scan_in[5] scan_in[6] scan_in[7]}]
set scan_apb_out [get_ports {scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$main -max 5000 $scan_main
set_input_delay {*}$main -min 0 $scan_main
set_output_delay {*}$main -max 5000 $scan_main_out
set_output_delay {*}$main -min 0 $scan_main_out
set_input_delay {*}$apb -max 5000 $scan_apb
set_input_delay {*}$apb -min 0 $scan_apb
set_output_delay {*}$apb -max 5000 $scan_apb_out
set_output_delay {*}$apb -min 0 $scan_apb_out

# RESETS
# rst_n is asynchronous at the pin. The test bypass takes it to every clk flop, within half a shift period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
# rst_n is held for the whole shift, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous at the pin. The test bypass takes it to every pclk flop, within half a shift period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
# presetn is held for the whole shift, so it has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS BETWEEN CLK AND PCLK
# The shift clocks come from separate pins with no phase relation. Only the handshake synchronizers and the
# data that they qualify cross between them, since no chain mixes clocks, and one shift period bounds every
# such path.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# The held configuration is stable for the synchronizer's delay, so hold is not checked across the crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk carries the acknowledge, the synchronized reset and status held stable while its request is up.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# The status is stable for the synchronizer's delay, so hold is not checked across the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
