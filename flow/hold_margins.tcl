# Flow-only hold margins
#
# These constraints are read by the repair stages only, never by sign-off or
# the hand-off views, and each one is tighter than sign-off's. On run rel-1,
# hold slack at FF came out up to 11 ps worse once extracted than at global
# route on scan inputs, and up to 8.5 ps worse (99th percentile) on other
# data pins, and on route-2 up to 21.8 ps on one scan input. Most of that
# error is in the clock arrivals of the gated trees against the free tree
# (runs/hold_correlation.rst).

# Repair margins (ps) at global route, for every endpoint, for scan inputs
# and for paths from data input ports
set hold_margin_placed 5
set hold_margin_routed 8
set scan_hold_margin_routed 24
set port_hold_margin_routed 16

# A minimum delay to a register pin, or from an input port, adds its value to
# the hold checks of those paths, so scan inputs and port inputs get their
# extra margin that way. Scan inputs have more than 800 ps of setup slack in
# both modes. Port paths lose hold through the port budget's reference
# register, whose clock arrival moves with the tree estimate (p5 of -14 ps on
# rel-1 and route-2, and the one miss of run val-1 before its ECO).
proc set_flow_hold_margins {} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    set scan_inputs [get_pins -of_objects $scan_flops -filter "name == SI"]
    if {[llength $scan_inputs] == 0} {
        error "no scan inputs found for the flow's hold margin"
    }
    set extra [expr {$::scan_hold_margin_routed - $::hold_margin_routed}]
    set_min_delay $extra -to $scan_inputs
    puts "flow-only hold margin: $extra ps more on [llength $scan_inputs] scan inputs"

    set data_ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk aclk rst_n aresetn}} {
            lappend data_ports $port
        }
    }
    set extra [expr {$::port_hold_margin_routed - $::hold_margin_routed}]
    set_min_delay $extra -from $data_ports
    puts "flow-only hold margin: $extra ps more from [llength $data_ports] input ports"
}
