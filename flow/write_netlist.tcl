source flow/setup.tcl
read_libraries
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
