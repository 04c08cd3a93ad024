# Netlist of the start database

read_db $::env(ECO_START)
write_verilog $::env(ECO_NETLIST)
