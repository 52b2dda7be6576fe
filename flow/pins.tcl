# Pin placement by interface
#
# Samples on the north edge above the input buffer, the DAC stream on the
# south edge below the reorder buffer, clk and rst_n at the centre of the
# north edge, loopback east, AXI, its clock and reset and the scan pins west.
# North and south pins are on M5, east and west pins on M4, each on a track.

set die [$block getDieArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        if {![llength $group]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spread the pins evenly over a fraction of one edge, in the order given
proc place_edge_pins {names edge from to} {
    global die_x die_y die_width die_height
    set count [llength $names]
    set index 0
    foreach name $names {
        set fraction [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
        switch $edge {
            north -
            south {
                set layer M5
                set size {0.024 0.192}
                set x [on_track [expr {$die_x + $fraction * $die_width}] 0.012 0.048]
                set y [expr {$edge eq "north" ? $die_y + $die_height : $die_y}]
            }
            east -
            west {
                set layer M4
                set size {0.192 0.024}
                set x [expr {$edge eq "east" ? $die_x + $die_width : $die_x}]
                set y [on_track [expr {$die_y + $fraction * $die_height}] 0.012 0.048]
            }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        incr index
    }
}

place_edge_pins [ports_matching {smp_*}] north 0.09 0.34
place_edge_pins [ports_matching {clk rst_n}] north 0.49 0.51
place_edge_pins [ports_matching {dac_*}] south 0.09 0.34
place_edge_pins [ports_matching {lpb_*}] east 0.05 0.95
place_edge_pins [ports_matching {scan_* aclk aresetn axi_aw* axi_w* axi_b* axi_ar* axi_r*}] west 0.03 0.97

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no pin"
    }
}
