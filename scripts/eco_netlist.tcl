# Netlist of a database, for the ECO patch

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
