# CLOCK
create_clock -name clk -period 941 [get_ports clk]
# The top's trunk reaches this partition's clk pin at most 225 ps after the clk port.
set_clock_latency -source 225 [get_clocks clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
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

# PIXEL INPUT
# The pixel inputs come from the top's west ports through the port buffer and about 12 um of wire. The top
# keeps 60 ps on top of the port's 376 ps for that route and the lane registers' offset from the top's mean.
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_in_sof pix_in_eol}]
set_input_delay {*}$outside -max 436 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 542 [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_in_ready]

# PIXEL OUTPUT
set pixel_out [get_ports {pix_out_valid pix_out_data[*] pix_out_sof pix_out_eol}]
set_output_delay {*}$outside -max 578 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out
# pix_out_ready comes from the top's east port through the port buffer and about 100 um of wire across the
# east column, a route that the top's repair can size but not shorten. The top keeps 120 ps on top of the
# port's 376 ps for that route, the edge it brings to the pin and the lane registers' offset from the
# top's mean. The lane's own path from the pin (the skid buffer's pop, the in-flight count and every output
# register's select) has the rest.
set_input_delay {*}$outside -max 496 [get_ports pix_out_ready]
set_input_delay {*}$outside -min 0 [get_ports pix_out_ready]

# REFILL
# The top's refill and configuration flops may be clocked up to 25 ps before this partition's mean, and
# their fastest output reaches the near lanes about 15 ps later, so these inputs are held from -10 ps.
set refill_in [get_ports {refill_rsp_valid refill_rsp_slot[*] refill_rsp_data[*]}]
set_input_delay {*}$outside -max 400 $refill_in
set_input_delay {*}$outside -min -10 $refill_in
set refill_out [get_ports {refill_req_valid refill_req_col[*] refill_req_row[*] refill_req_slot[*]}]
set_output_delay {*}$outside -max 663 $refill_out
set_output_delay {*}$outside -min 0 $refill_out

# EVICTIONS
set acc_out [get_ports {acc_valid acc_col[*] acc_row[*] acc_bin[*] acc_count[*] acc_sum[*]}]
set_output_delay {*}$outside -max 663 $acc_out
set_output_delay {*}$outside -min 0 $acc_out
set_input_delay {*}$outside -max 400 [get_ports acc_ready]
set_input_delay {*}$outside -min 0 [get_ports acc_ready]

# CONFIGURATION, STATUS AND RESET
set control_in [get_ports {cfg_* lane_index[*] rst_n}]
set_input_delay {*}$outside -max 400 $control_in
set_input_delay {*}$outside -min -10 $control_in
set status_out [get_ports {sts_*}]
set_output_delay {*}$outside -max 663 $status_out
set_output_delay {*}$outside -min 0 $status_out

# SCAN
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 663 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
