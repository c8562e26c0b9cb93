# Verilog netlist of a database

read_db $::env(GATE_DATABASE)
write_verilog $::env(GATE_NETLIST)
