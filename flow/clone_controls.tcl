# Control registers cloned by placement, before the scan stitching

# Registers and limit as in scripts/check_fanout.tcl, which counts as sinks
# the cells and ports behind buffers and inverters, scan pins aside. Groups
# get at most 20 sinks, because repair_timing may later clone a sink gate
# and so add to a group.
set clone_patterns {
    *reset_copy*
    *g_step_start*.copy$*
    u_engine?convert_inverse$* u_engine?round_inverse$* u_engine?span*_second$* u_engine?span*_rotate$*
    u_banks?*_slot$* u_banks?*engine_copy$* u_banks?*held_copy$*
    *u_lane?clear_*$* *u_lane?*.load$*
    u_lms?*use_*$*
}
set clone_limit 24
set clone_group 20

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Sink pins behind a net, each as {iterm parity inverter}: parity is the
# number of inverters on the way, modulo 2, and inverter the master of the
# first of them. Ports come back as {bterm parity inverter}.
proc sink_pins {net parity inverter} {
    set pins {}
    foreach bterm [$net getBTerms] {
        lappend pins [list $bterm $parity $inverter]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set next_parity $parity
            set next_inverter $inverter
            if {[is_inverter $inst]} {
                set next_parity [expr {1 - $parity}]
                if {$inverter eq ""} {
                    set next_inverter [[$inst getMaster] getName]
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[sink_pins [$output getNet] $next_parity $next_inverter]
                }
            }
        } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
            lappend pins [list $iterm $parity $inverter]
        }
    }
    return $pins
}

# Sinks of a register by cell: a dict from cell to
# {x y {output_pin iterm parity inverter} ...}, with x and y the mean of its
# pins. Ports are listed apart.
proc register_sinks {register ports_name} {
    upvar $ports_name ports
    set ports {}
    set cells [dict create]
    foreach output [$register getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set output_pin [[$output getMTerm] getName]
        foreach pin [sink_pins [$output getNet] 0 ""] {
            lassign $pin term parity inverter
            if {[string match *dbBTerm $term]} {
                lappend ports $term
                continue
            }
            if {[$term getInst] eq $register} {
                error "clone_controls: [$register getName] feeds itself through repeaters only"
            }
            dict lappend cells [$term getInst] [list $output_pin $term $parity $inverter]
        }
    }
    set sinks [dict create]
    dict for {cell pins} $cells {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            lassign [[lindex $pin 1] getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $pins]
        dict set sinks $cell [list [expr {$x / $count}] [expr {$y / $count}] {*}$pins]
    }
    return $sinks
}

# Cut {cell x y} items into count groups of near equal size, halving each
# time across the longer side of their bounding box
proc split_by_location {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set first_count [expr {$count / 2}]
    set cut [expr {int(round(double([llength $items]) * $first_count / $count))}]
    return [concat \
        [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc centroid {group} {
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Where a copy goes: on the standard cell nearest to the group's centroid,
# for detailed placement to legalize
proc group_location {group} {
    lassign [centroid $group] x y
    set nearest Inf
    set location [list [expr {int($x)}] [expr {int($y)}]]
    foreach item $group {
        set cell [lindex $item 0]
        if {[[$cell getMaster] isBlock]} continue
        set distance [expr {hypot([lindex $item 1] - $x, [lindex $item 2] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set location [list [[$cell getBBox] xMin] [[$cell getBBox] yMin]]
        }
    }
    return $location
}

proc unique_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "clone_controls: net $name exists already"
    }
    return $net
}

# Repeaters of a tree that drive nothing any more, leaves first
proc prune_repeaters {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        set outputs {}
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
        set idle 1
        foreach output_net $outputs {
            prune_repeaters $output_net
            if {[llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]]} {
                set idle 0
            }
        }
        if {$idle} {
            odb::dbInst_destroy $inst
            foreach output_net $outputs {
                odb::dbNet_destroy $output_net
            }
        }
    }
}

# Every group, the register's own included, gets a fresh output net on its
# copy, and one new inverter for the sink pins that saw an odd number of
# inverters on the old path (of the master of the first of them). The old
# repeater tree is then removed, and each copy goes among its sinks.
proc clone_register {register sinks count} {
    global block
    set name [$register getName]
    set master [$register getMaster]
    set box [$register getBBox]
    set home_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set home_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

    set items {}
    dict for {cell sink} $sinks {
        lappend items [list $cell [lindex $sink 0] [lindex $sink 1]]
    }
    set groups [split_by_location $items $count]

    # The group nearest the register stays on it
    set home 0
    set best Inf
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set distance [expr {hypot($x - $home_x, $y - $home_y)}]
        if {$distance < $best} {
            set best $distance
            set home $index
        }
        incr index
    }

    set old_nets {}
    foreach iterm [$register getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
    }

    set sizes {}
    set number 1
    set index 0
    foreach group $groups {
        lappend sizes [llength $group]
        if {$index == $home} {
            set copy $register
            set copy_name $name
        } else {
            while {[$block findInst "${name}_clone$number"] ne "NULL"} {
                incr number
            }
            set copy_name "${name}_clone$number"
            set copy [odb::dbInst_create $block $master $copy_name]
            incr number

            # Same D, CLK and SE as the register; SI is left to the stitching
            foreach iterm [$register getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || [$iterm getNet] eq "NULL"} continue
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        }
        incr index

        set direct [dict create]
        set inverted [dict create]
        foreach item $group {
            foreach pin [lrange [dict get $sinks [lindex $item 0]] 2 end] {
                lassign $pin output_pin iterm parity inverter
                if {![dict exists $direct $output_pin]} {
                    set net [unique_net "${copy_name}_$output_pin"]
                    [$copy findITerm $output_pin] connect $net
                    dict set direct $output_pin $net
                }
                set net [dict get $direct $output_pin]
                if {$parity} {
                    if {![dict exists $inverted $output_pin]} {
                        set inverter_cell [odb::dbInst_create $block [[ord::get_db] findMaster $inverter] \
                            "${copy_name}_${output_pin}_inverter"]
                        [$inverter_cell findITerm A] connect $net
                        set inverted_net [unique_net "${copy_name}_${output_pin}_inverted"]
                        [$inverter_cell findITerm Y] connect $inverted_net
                        dict set inverted $output_pin [list $inverter_cell $inverted_net]
                    }
                    set net [lindex [dict get $inverted $output_pin] 1]
                }
                $iterm disconnect
                $iterm connect $net
            }
        }

        set location [group_location $group]
        $copy setLocation {*}$location
        $copy setPlacementStatus PLACED
        dict for {output_pin inverter} $inverted {
            [lindex $inverter 0] setLocation {*}$location
            [lindex $inverter 0] setPlacementStatus PLACED
        }
    }

    foreach net $old_nets {
        prune_repeaters $net
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            error "clone_controls: [$net getName] of $name still has loads"
        }
        odb::dbNet_destroy $net
    }
    return $sizes
}

proc matches_clone_pattern {inst} {
    global clone_patterns
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        return 0
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $clone_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cloning adds loads to the D nets, which may push an upstream copy over the
# limit, so we repeat until no copy is over it.
set clone_count 0
puts [format "%-60s %6s %7s  %s" register sinks copies "sinks per copy"]
for {set pass 1} {1} {incr pass} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[matches_clone_pattern $inst]} {
            lappend registers $inst
        }
    }
    set cloned 0
    foreach register $registers {
        set sinks [register_sinks $register ports]
        set total [expr {[dict size $sinks] + [llength $ports]}]
        if {$total <= $clone_limit} continue
        if {$pass > 3} {
            error "clone_controls: [$register getName] still drives $total sinks after three passes"
        }
        if {[llength $ports]} {
            error "clone_controls: [$register getName] reaches ports, which cannot move to a clone"
        }
        set count [expr {($total + $clone_group - 1) / $clone_group}]
        set sizes [clone_register $register $sinks $count]
        puts [format "%-60s %6d %7d  %s" [string map {\\ {}} [$register getName]] $total $count $sizes]
        incr clone_count [expr {$count - 1}]
        incr cloned
    }
    if {!$cloned} break
}
puts "clone_controls: $clone_count clones added"
