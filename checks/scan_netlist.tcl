read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT).partial
file rename -force $::env(NETLIST_OUTPUT).partial $::env(NETLIST_OUTPUT)
