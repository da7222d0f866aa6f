read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
write_verilog $::env(NETLIST_TO)
