# CLOCK
create_clock -name clk -period 941 [get_ports clk]
# The top's trunk reaches this partition's clk pin at most 225 ps after the clk port.
set_clock_latency -source 225 [get_clocks clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# MODE
# Functional mode: scan shifting and the test bypasses are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVICTIONS FROM THE LANES
set acc_in [get_ports {acc?_valid acc?_col[*] acc?_row[*] acc?_bin[*] acc?_count[*] acc?_sum[*]}]
set_input_delay {*}$outside -max 400 $acc_in
set_input_delay {*}$outside -min 0 $acc_in
set_output_delay {*}$outside -max 663 [get_ports acc?_ready]
set_output_delay {*}$outside -min 0 [get_ports acc?_ready]

# GAIN BANKS
set gain_in [get_ports {gain_rd_ready gain_rd_rsp_valid gain_rd_rsp_data[*] gain_wr_ready}]
set_input_delay {*}$outside -max 400 $gain_in
set_input_delay {*}$outside -min 0 $gain_in
set gain_out [get_ports {gain_rd_valid gain_rd_col[*] gain_rd_row[*] gain_wr_valid gain_wr_col[*] gain_wr_row[*] gain_wr_data[*]}]
set_output_delay {*}$outside -max 663 $gain_out
set_output_delay {*}$outside -min 0 $gain_out

# CONFIGURATION, STATUS AND RESET
set control_in [get_ports {cfg_* rst_n}]
set_input_delay {*}$outside -max 400 $control_in
set_input_delay {*}$outside -min 0 $control_in
set status_out [get_ports {sts_*}]
set_output_delay {*}$outside -max 663 $status_out
set_output_delay {*}$outside -min 0 $status_out

# SCAN
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 663 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
