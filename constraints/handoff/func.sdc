# Functional mode: clk 889 ps, aclk 1,778 ps
# A template: flow/handoff/sdc.tcl inlines the sourced files and writes one
# copy for each corner, with every expression evaluated for that corner's
# clock arrivals (clk_early, clk_late, aclk_early, aclk_late, in ps).

# Clocks
# aclk is divided upstream from the source of clk, so both start from one
# zero edge and every path between them is timed.
create_clock -name clk -period 889 -waveform {0 444.5} [get_ports clk]
create_clock -name aclk -period 1778 -waveform {0 889} [get_ports aclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

source derates.sdc

# Scan shift off
set_case_analysis 0 [get_ports scan_en]

source ports.sdc

# Scan, west edge
# Chains 0 to 6 hold clk flops and chain 7 the aclk ones. Each budget is 30%
# of the chain's clock period: 266.7 ps on clk, 533.4 ps on aclk.
set_input_delay -clock clk -max [expr {$clk_late + 266.7}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min [expr {$clk_early}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk -max [expr {266.7 - $clk_late}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock aclk -max [expr {$aclk_late + 533.4}] [get_ports {scan_in[7]}]
set_input_delay -clock aclk -min [expr {$aclk_early}] [get_ports {scan_in[7]}]
set_output_delay -clock aclk -max [expr {533.4 - $aclk_late}] [get_ports {scan_out[7]}]
set_output_delay -clock aclk -min [expr {-$aclk_early}] [get_ports {scan_out[7]}]
set_input_delay -clock clk -max [expr {$clk_late + 266.7}] [get_ports scan_en]
set_input_delay -clock clk -min [expr {$clk_early}] [get_ports scan_en]
set_input_delay -clock aclk -max [expr {$aclk_late + 533.4}] [get_ports scan_en] -add_delay
set_input_delay -clock aclk -min [expr {$aclk_early}] [get_ports scan_en] -add_delay
