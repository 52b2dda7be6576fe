# Scan chains re-ordered on the built clock tree
#
# Placement stitched each chain by location, so neighbours in a chain often
# sat on different leaves or gated trees, up to 60 ps apart in latency, and
# hold repair then put several buffers on most scan inputs. Each chain keeps
# its flops and its ends, but is walked again leaf by leaf: all flops of one
# leaf in a row, and the next leaf chosen by distance plus a penalty for a
# capture leaf that is later than the launch leaf. Needs the propagated clocks
# of the functional constraints.

set restitch_penalty_um_per_ps 4.0
set restitch_free_ps 3.0

proc is_repeater_inst {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driven_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The scan input that a net reaches through repeaters, or NULL
proc scan_input_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[is_repeater_inst $inst]} {
            set output [driven_output $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set behind [scan_input_behind [$output getNet]]
                if {$behind ne "NULL"} {
                    lappend found $behind
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "net [$net getName] reaches [llength $found] scan inputs"
    }
    return [expr {[llength $found] ? [lindex $found 0] : "NULL"}]
}

proc chain_flops {index} {
    global block
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
        set si [scan_input_behind $net]
        if {$si eq "NULL"} break
        set flop [$si getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

proc location_um {inst} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

proc distance_um {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock latency of every scan flop at the fast corner, in ps
set flop_latency [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        if {![dict exists $corners fast]} continue
        set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
        dict set flop_latency $inst_name [expr {[dict get $corners fast] * 1e12}]
    }
}

proc restitch {index} {
    global block flop_latency restitch_penalty_um_per_ps restitch_free_ps
    set flops [chain_flops $index]
    if {![llength $flops]} {
        error "scan chain $index has no flops"
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set first_length [llength $flops]

    # Leaves and their mean latency
    set leaves [dict create]
    foreach flop $flops {
        set name [$flop getName]
        if {![dict exists $flop_latency $name]} {
            error "scan flop $name has no clock latency"
        }
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set leaf_latency [dict create]
    set leaf_center [dict create]
    dict for {leaf members} $leaves {
        set sum 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            set sum [expr {$sum + [dict get $flop_latency [$flop getName]]}]
            lassign [location_um $flop] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        dict set leaf_latency $leaf [expr {$sum / $count}]
        dict set leaf_center $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Walk the leaves from the scan input pin
    set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    set micron [$block getDbUnitsPerMicron]
    set position [list [expr {double([$pin_box xMin]) / $micron}] [expr {double([$pin_box yMin]) / $micron}]]
    set latency ""
    set order {}
    set late_steps 0
    while {[dict size $leaves]} {
        set best ""
        set best_cost 1e18
        dict for {leaf members} $leaves {
            set cost [distance_um $position [dict get $leaf_center $leaf]]
            if {$latency ne ""} {
                set later [expr {[dict get $leaf_latency $leaf] - $latency - $restitch_free_ps}]
                if {$later > 0} {
                    set cost [expr {$cost + $restitch_penalty_um_per_ps * $later}]
                }
            }
            if {$cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        if {$latency ne "" && [dict get $leaf_latency $best] > $latency + $restitch_free_ps} {
            incr late_steps
        }

        # Nearest neighbour inside the leaf
        set members [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $members]} {
            set nearest 0
            set nearest_distance 1e18
            for {set i 0} {$i < [llength $members]} {incr i} {
                set distance [distance_um $position [location_um [lindex $members $i]]]
                if {$distance < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $distance
                }
            }
            set flop [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order $flop
            set position [location_um $flop]
        }
        set latency [dict get $leaf_latency $best]
    }

    # A synchronizer's first stage may not end the chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }

    # Rewire: scan inputs in the new order, the last QN to the scan-out buffer
    set tail_buffer [$block findInst "scan_out_buffer_$index"]
    if {$tail_buffer eq "NULL"} {
        error "scan chain $index has no scan_out_buffer_$index"
    }
    set previous $head_net
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set tail_input [$tail_buffer findITerm A]
    $tail_input disconnect
    $tail_input connect $previous

    if {[llength [chain_flops $index]] != $first_length} {
        error "scan chain $index changed length in re-stitching"
    }
    puts [format "scan chain %d: %d flops on %d leaves, %d steps to a later leaf" \
        $index $first_length [llength [dict keys $leaf_latency]] $late_steps]
}

# Repeaters left without loads by the rewiring
proc remove_dead_repeaters {} {
    global block
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![is_repeater_inst $inst]} continue
            set output [driven_output $inst]
            if {$output eq "NULL"} continue
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }
    return $removed
}

for {set chain 0} {$chain < 8} {incr chain} {
    restitch $chain
}
puts "repeaters removed from old scan paths: [remove_dead_repeaters]"
