read_db $::env(CI_DATABASE)
write_verilog $::env(CI_NETLIST)
