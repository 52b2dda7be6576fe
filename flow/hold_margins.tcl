# Flow-only hold margins
#
# These constraints are read by the repair stages only, never by sign-off or
# the hand-off views, and each one is tighter than sign-off's. With the
# corrected global-route parasitics (flow/global_route_rc.tcl), hold slack at
# FF on rel-2 came out up to 9.5 ps worse once extracted than at global route
# (1st percentile, steps from a gated tree to the free tree) and up to 14 ps
# worse on paths from input ports. The clock arrivals of the gated trees
# still read later at global route than the free tree's, so scan steps from
# one tree to another keep the largest margin, as on route-2, where one such
# step lost 21.8 ps (runs/hold_correlation.rst).

# Repair margins (ps) at global route, for every endpoint, for scan steps
# between clock trees and for paths from data input ports
set hold_margin_placed 5
set hold_margin_routed 10
set crossing_hold_margin_routed 24
set port_hold_margin_routed 16

source flow/netlist_walk.tcl

# The clock gate or port at the root of a register's clock tree
proc clock_tree_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return undriven
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [$driver getName]
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return deep
}

# The scan flop that launches into a scan input, through repeaters, or NULL
proc scan_launcher {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# A minimum delay to a register pin, or from an input port, adds its value to
# the hold checks of those paths. Scan inputs have more than 800 ps of setup
# slack in both modes, so only the steps between trees get their own margin,
# to keep the buffers to the few hundred steps that need them.
proc set_flow_hold_margins {} {
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
    set scan_inputs [get_pins -of_objects $scan_flops -filter "name == SI"]
    if {[llength $scan_inputs] == 0} {
        error "no scan inputs found for the flow's hold margin"
    }
    # The pins are kept as objects. Escaped names such as
    # g_lane\[0\].u_lane/x$_DFF_P_/SI are not found again by get_pins.
    set crossings {}
    foreach pin $scan_inputs {
        set iterm [sta::sta_to_db_pin $pin]
        set launcher [scan_launcher $iterm]
        if {$launcher eq "NULL"} continue
        if {[clock_tree_root $launcher] ne [clock_tree_root [$iterm getInst]]} {
            lappend crossings $pin
        }
    }
    if {[llength $crossings] == 0} {
        error "no scan steps between clock trees found for the flow's hold margin"
    }
    set extra [expr {$::crossing_hold_margin_routed - $::hold_margin_routed}]
    set_min_delay $extra -to $crossings
    puts "flow-only hold margin: $extra ps more on [llength $crossings] scan steps between clock trees"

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
