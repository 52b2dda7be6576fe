# Functional mode: clk 889 ps, aclk 1,778 ps

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_func.tcl
source $constraints_dir/derates.tcl

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/ports.tcl
