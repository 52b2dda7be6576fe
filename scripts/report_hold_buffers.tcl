# Hold buffers of a database, counted by the endpoint that they delay
#   DB=build/flow/4_cts.odb openroad -no_init -exit scripts/report_hold_buffers.tcl
#
# A hold buffer is a buffer that repair_timing named hold*; the two-lane LMS
# has registers of that name (hold_word and others), which are not. Its loads are
# followed through buffers and inverters to the pins that they reach, and its
# input back through them to the launching pin. Clock groups are the free
# trees of clk and aclk and each clock gate's tree.

source flow/netlist_walk.tcl
source scripts/hold_paths.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# Clock group of a register: the clock gate or clock port above its CLK pin
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[pin_of $driver in] getNet]
    }
    return unknown
}

proc is_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [lindex [split [$inst getName] /] end]] || ![is_repeater $inst]} continue
    incr total
    # Only the first buffer of a chain is classified; the rest follow it.
    set input_net [[pin_of $inst in] getNet]
    set launch [launch_of $input_net]
    set loads [loads_of [[pin_of $inst out] getNet]]
    set kinds {}
    foreach load $loads {
        if {$load eq "port"} {
            set kind "output port"
        } else {
            set load_inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[[$load_inst getMaster] isBlock]} {
                set kind "SRAM input"
            } elseif {[is_register $load_inst] && $pin eq "SI"} {
                set kind "scan input"
            } elseif {[is_register $load_inst] && $pin eq "SE"} {
                set kind "scan enable"
            } elseif {[is_register $load_inst] && $pin eq "D"} {
                if {$launch eq "port"} {
                    set kind "register input from a port"
                } elseif {[is_register [$launch getInst]]} {
                    set from [clock_group [$launch getInst]]
                    set to [clock_group $load_inst]
                    if {$from eq $to} {
                        set kind "register to register, one clock group"
                    } elseif {"aclk" in [list $from $to]} {
                        set kind "register to register, between clk and aclk"
                    } else {
                        set kind "register to register, between clock groups"
                    }
                } else {
                    set kind "register input through logic"
                }
            } else {
                set kind "logic or clock-gate input"
            }
        }
        if {$kind ni $kinds} {
            lappend kinds $kind
        }
    }
    set key [join [lsort $kinds] " + "]
    dict incr counts $key
}

puts "hold buffers: $total"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "%7d  %s" $count $key]
}
