# Flow-only hold margins
#
# These constraints are read by the repair stages only, never by sign-off or
# the hand-off views, and each one is tighter than sign-off's. On run rel-1,
# hold slack at FF came out up to 11 ps worse once extracted than at global
# route on scan inputs, and up to 8.5 ps worse (99th percentile) on other
# data pins. Most of that error is in the clock arrivals of the gated trees
# against the free tree (runs/hold_correlation.rst).

# Repair margins (ps) at global route, for every endpoint and for scan inputs
set hold_margin_placed 5
set hold_margin_routed 8
set scan_hold_margin_routed 14

# A minimum delay on a register pin adds its value to that pin's hold check,
# so scan inputs get their extra margin that way. Their setup slack is above
# 800 ps in both modes, so the buffers cost nothing elsewhere.
proc set_scan_hold_margin {} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    set scan_inputs [get_pins -of_objects $scan_flops -filter "name == SI"]
    if {[llength $scan_inputs] == 0} {
        error "no scan inputs found for the flow's hold margin"
    }
    set extra [expr {$::scan_hold_margin_routed - $::hold_margin_routed}]
    set_min_delay $extra -to $scan_inputs
    puts "flow-only hold margin: $extra ps more on [llength $scan_inputs] scan inputs"
}
