# Scan mode: shift and capture cycles with clk and aclk at 10 ns

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_shift.tcl
source $constraints_dir/derates.tcl

# scan_en is a timed input here, with the scan pins' budget, so that the
# enable tree and the change between shift and capture cycles are timed.

source $constraints_dir/ports.tcl
