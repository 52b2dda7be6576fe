# Netlist and scan chain structure of a database, for scripts/scan_shift.sh
#   DB=... NETLIST=out.v CHAINS=chains.txt openroad -exit scripts/scan_netlist.tcl
#
# Writes the netlist without the physical-only cells, and the chains as the
# database has them: each walked from scan_in[i] along the SI pins, through
# buffers and inverters, to scan_out[i]. The lengths and inverter counts are
# what the simulation is held to. Lines of CHAINS:
#   flops <scan> clk <n> aclk <n> sync <n>
#   chain <i> length <flops> inverters <n> clock <port> first <flop> last <flop>
#   error <text>
# Exits 1 if the database or netlist cannot be read or written; structural
# faults are left to the error lines.

source flow/common.tcl
read_physical_libraries
read_db $::env(DB)
set block [ord::get_db_block]
set chains 8

# Physical-only masters: no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

set report [open $::env(CHAINS) w]
proc error_line {text} {
    global report
    puts $report "error $text"
    puts "scan_netlist: $text"
}

source flow/netlist_walk.tcl

# Scan ports and pins that a net reaches through repeaters, each as
# {object inverters}
proc loads {net {inverters 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm $inverters]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [driven_net $inst] ne "NULL"} {
            lappend found {*}[loads [driven_net $inst] [expr {$inverters + [is_inverter $inst]}]]
        } else {
            lappend found [list $iterm $inverters]
        }
    }
    return $found
}

# Scan flops by the clock port whose tree reaches their CLK pin, through
# repeaters and clock gates
proc flops_of_clock {port} {
    global block
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* [master_of $inst]] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {([string match ICG* [master_of $inst]] && $pin eq "CLK") || [is_repeater $inst]} {
                if {[driven_net $inst] ne "NULL"} {
                    lappend nets [driven_net $inst]
                }
            }
        }
    }
    return $flops
}

# Scan flops, synchronizer flops and any other flop
set scan_flops {}
set sync_flops 0
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        if {[string match *reset_sync* [$inst getName]]} {
            error_line "synchronizer flop [$inst getName] is a scan flop"
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        if {[string match *reset_sync* [$inst getName]]} {
            incr sync_flops
        } else {
            error_line "flop [$inst getName] ($master) is neither a scan flop nor a synchronizer's"
        }
    }
}

set domain [dict create]
foreach port {clk aclk} {
    set count($port) 0
    foreach flop [flops_of_clock $port] {
        if {[dict exists $domain $flop]} {
            error_line "[$flop getName] is clocked from both clk and aclk"
        }
        dict set domain $flop $port
        incr count($port)
    }
}
foreach flop $scan_flops {
    if {![dict exists $domain $flop]} {
        error_line "[$flop getName] is clocked from neither clk nor aclk"
    }
}
puts $report "flops [llength $scan_flops] clk $count(clk) aclk $count(aclk) sync $sync_flops"

# Chains
set chain_of [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set wanted [expr {$chain < 7 ? "clk" : "aclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inverters 0
    set first ""
    set last ""
    while 1 {
        if {$net eq "NULL"} {
            error_line "chain $chain: nothing drives on after $length flops"
            break
        }
        set next {}
        set ports {}
        foreach load [loads $net] {
            lassign $load object inverted
            if {[string match *dbBTerm* $object]} {
                lappend ports [list [$object getName] $inverted]
            } elseif {[[$object getMTerm] getName] eq "SI"} {
                lappend next [list [$object getInst] $inverted]
            }
        }
        if {[llength $next] + [llength $ports] != 1} {
            error_line "chain $chain: [llength $next] scan inputs and [llength $ports] scan ports follow flop $length"
            break
        }
        if {[llength $ports]} {
            lassign [lindex $ports 0] port inverted
            if {$port ne "scan_out\[$chain\]"} {
                error_line "chain $chain: ends on $port"
            }
            incr inverters $inverted
            break
        }
        lassign [lindex $next 0] flop inverted
        incr inverters $inverted
        if {[dict exists $chain_of $flop]} {
            error_line "chain $chain: meets [$flop getName] of chain [dict get $chain_of $flop]"
            break
        }
        dict set chain_of $flop $chain
        if {![dict exists $domain $flop] || [dict get $domain $flop] ne $wanted} {
            error_line "chain $chain: [$flop getName] is not a $wanted flop"
        }
        if {$first eq ""} {
            set first [$flop getName]
        }
        set last [$flop getName]
        set net [[$flop findITerm QN] getNet]
        incr length
    }
    if {[string match *stage1* $last]} {
        error_line "chain $chain: ends on a synchronizer's first stage, $last"
    }
    puts $report "chain $chain length $length inverters $inverters clock $wanted first {$first} last {$last}"
}
set missing [expr {[llength $scan_flops] - [dict size $chain_of]}]
if {$missing} {
    error_line "$missing scan flops are in no chain"
}
close $report
puts "scan_netlist: [llength $scan_flops] scan flops, netlist $::env(NETLIST)"
