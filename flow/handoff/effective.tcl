# The flow's constraints of one mode as the timer holds them

source flow/handoff/libraries.tcl
suppress_msg 1212
read_corner_libraries SS
read_verilog $::env(NETLIST)
link_design $::env(MACRO)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE)
