# Netlist of a saved layout stage (ODB in, NETLIST out)
read_db $::env(ODB)
write_verilog $::env(NETLIST)
