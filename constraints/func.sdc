# Functional mode: clk 889 ps, aclk 1,778 ps

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/clocks_func.tcl
source $constraints_dir/derates.tcl

# The flow sets ::scan_en_free, which leaves scan_en free so that repair also
# sees the shift paths.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    # scan_en only switches between 10 ns shift cycles, so its paths get
    # eleven capture cycles in the flow instead of one.
    set_multicycle_path -setup -end 11 -from [get_ports scan_en]
    # Hold stays on the capture edge before the launch, as for a single cycle.
    set_multicycle_path -hold -end 10 -from [get_ports scan_en]
} else {
    # functional mode, scan shift off
    set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/ports.tcl
