set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 941 [get_ports clk]
# The top's trunk reaches this partition's clk pin at most 225 ps after the clk port.
set_clock_latency -source 225 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# EVICTIONS FROM THE LANES
# The input budget has lost its number.
set_input_delay -clock clk -max [get_ports {acc0_valid}]
set_input_delay -clock clk -min 0 [get_ports {acc0_valid}]
