# Scan shift mode: clk and aclk at 10 ns

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_shift.tcl
source $constraints_dir/derates.tcl

# scan shift on, every flop takes SI
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ports.tcl
