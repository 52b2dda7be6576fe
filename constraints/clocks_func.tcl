# Functional clocks. aclk is divided upstream from the source of clk, so both
# start from one zero edge and every path between them is timed.

create_clock -name clk -period 889 -waveform {0 444.5} [get_ports clk]
create_clock -name aclk -period 1778 -waveform {0 889} [get_ports aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
