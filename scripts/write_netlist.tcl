source flow/common/platform.tcl
source flow/$::env(DESIGN)/setup.tcl

read_physical
read_def $::env(DEF)
write_verilog $::env(NETLIST)
