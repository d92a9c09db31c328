source flow/settings.tcl

read_platform
read_verilog $::env(NETLIST)
link_design cre
write_def $results/netlist.def
