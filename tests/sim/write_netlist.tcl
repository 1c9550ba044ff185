# Netlist of a database for simulation
read_db $::env(DB)
write_verilog $::env(NETLIST)
