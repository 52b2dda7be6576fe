# Layout records of a final database, read by scripts/integration_figures.py
#   DB=build/flow/6_final.odb openroad -no_init -exit scripts/integration_figures.tcl

read_db $::env(DB)
set block [ord::get_db_block]

proc record {args} {
    puts [join [list figure {*}$args] "\t"]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

source flow/netlist_walk.tcl

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst]]
}


# Outline
record dbu [$block getDbUnitsPerMicron]
record die {*}[box_of [$block getDieArea]]
record core {*}[box_of [$block getCoreArea]]

# Instances by master
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists count($name)]} {
        set count($name) 0
        set size($name) [list [$master getWidth] [$master getHeight] [expr {[$master isBlock] ? "block" : "cell"}]]
    }
    incr count($name)
    if {[$master isBlock]} {
        record macro [$inst getName] $name {*}[box_of [$inst getBBox]]
    }
    if {[string match aclk_delay* [$inst getName]]} {
        record aclk_delay [$inst getName] $name
    }
    # Buffers that repair_timing named hold*; some LMS registers share the prefix.
    if {[string match hold* [lindex [split [$inst getName] /] end]] && [is_repeater $inst]} {
        incr hold_buffers
    }
}
record hold_buffers $hold_buffers
foreach name [lsort [array names count]] {
    record master $name $count($name) {*}$size($name)
}

# Pins
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set kind [expr {$supply ? "supply_pin" : "pin"}]
            record $kind [$bterm getName] [[$box getTechLayer] getName] {*}[box_of $box]
        }
    }
}

# Routing tracks of the pin layers
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > 0 && $layer ni $pin_layers} {
                lappend pin_layers $layer
            }
        }
    }
}
foreach layer $pin_layers {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        record track [$layer getName] x {*}[$grid getGridPatternX $i]
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        record track [$layer getName] y {*}[$grid getGridPatternY $i]
    }
}

# Power grid
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            record strap [$net getName] [[$box getTechLayer] getName] {*}[box_of $box]
        }
    }
}

# Registers and macros on each clock tree
# The walk passes repeaters and clock gates and stops at any other cell.
foreach port {clk aclk} {
    set registers 0
    set macros 0
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_register $inst] && $pin eq "CLK"} {
                incr registers
                set domain($inst) $port
            } elseif {[[$inst getMaster] isBlock]} {
                incr macros
            } elseif {[is_repeater $inst] || ([string match ICG* [master_of $inst]] && $pin eq "CLK")} {
                if {[driven_net $inst] ne "NULL"} {
                    lappend queue [driven_net $inst]
                }
            }
        }
    }
    record clock_tree $port $registers $macros
}

# Flops by kind, and the registers of each lane and of the loopback's second entry
set scan_flops 0
set other_flops 0
set second_entry 0
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    if {[string match SDFH* [master_of $inst]]} {
        incr scan_flops
    } else {
        incr other_flops
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[([0-9]+)\]\.} $name -> lane]} {
        incr lane_registers($lane)
    } elseif {[string match u_loopback.g_second.* $name]} {
        incr second_entry
    }
}
record flops $scan_flops $other_flops
foreach lane [lsort -integer [array names lane_registers]] {
    record lane $lane $lane_registers($lane)
}
record loopback_second $second_entry

# Scan chains
# Each chain is walked from scan_in along the SI pins, through repeaters, to
# the scan_out port it reaches. A break is recorded as a chain that ends on
# no port.
proc chain_loads {net inverters} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [driven_net $inst] ne "NULL"} {
            lappend found {*}[chain_loads [driven_net $inst] [expr {$inverters + [is_inverter $inst]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inverters]
        }
    }
    return $found
}

for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverters 0
    set clocks {}
    set end none
    while {$net ne "NULL" && $length <= 100000} {
        set loads [chain_loads $net 0]
        if {[llength $loads] != 1} break
        lassign [lindex $loads 0] kind object inverted
        incr inverters $inverted
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set clock [expr {[info exists domain($object)] ? $domain($object) : "none"}]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set output [$object findITerm QN]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    record chain $chain $length $inverters [join $clocks ,] $end
}

# Routed wire by layer, clock nets apart from the other signal nets
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            if {[llength $previous] && [lindex $previous 2] eq $layer} {
                set key $kind,$layer
                if {![info exists wire_length($key)]} {
                    set wire_length($key) 0
                }
                incr wire_length($key) [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y $layer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            if {[llength $previous]} {
                lset previous 2 [[$decoder getLayer] getName]
            }
        } else {
            set previous {}
        }
    }
}
foreach key [lsort [array names wire_length]] {
    lassign [split $key ,] kind layer
    record wire $kind $layer $wire_length($key)
}

record end
