read_db $::env(PLACED_DATABASE)
write_verilog $::env(PLACED_NETLIST)
