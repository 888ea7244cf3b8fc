# Netlist for the scan simulation

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
