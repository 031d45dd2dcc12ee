read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
