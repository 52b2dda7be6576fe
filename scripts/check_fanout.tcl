# Fan-out of the block-wide control copies
#   DB=build/flow/3_place_repair.odb openroad -no_init -exit scripts/check_fanout.tcl
#
# Each copy is a register whose name matches one of the clone patterns below.
# Its sinks are the cells and ports that its output reaches through buffers
# and inverters, each counted once, so that neither repair buffers nor the
# inverter behind QN hide them. Scan pins do not count. No copy may drive
# more than 24 sinks.

# synchronized resets, step start, engine direction, bank slot select, lane
# clear and LMS write enable
set clone_patterns {
    *reset_copy*
    *g_step_start*.copy$*
    u_engine?convert_inverse$* u_engine?round_inverse$* u_engine?span*_second$* u_engine?span*_rotate$*
    u_banks?*_slot$* u_banks?*engine_copy$* u_banks?*held_copy$*
    *u_lane?clear_*$* *u_lane?*.load$*
    u_lms?*use_*$*
}
set max_sinks 24

read_db $::env(DB)
set block [ord::get_db_block]

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Cells and ports that a net reaches through repeaters, each counted once
proc sinks_of {net} {
    set sinks [dict create]
    foreach bterm [$net getBTerms] {
        dict set sinks $bterm 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set sinks [dict merge $sinks [sinks_of [$output getNet]]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
            dict set sinks $inst 1
        }
    }
    return $sinks
}

set failures 0
foreach pattern $clone_patterns {
    set copies 0
    set worst 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match $pattern $name] || ![is_register $inst]} continue
        incr copies
        set sinks [dict create]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set sinks [dict merge $sinks [sinks_of [$iterm getNet]]]
            }
        }
        set sinks [dict size $sinks]
        set worst [expr {max($worst, $sinks)}]
        if {$sinks > $max_sinks} {
            puts "FAIL: $name drives $sinks sinks"
            incr failures
        }
    }
    if {!$copies} {
        puts "FAIL: no register matches $pattern"
        incr failures
    } else {
        puts "$pattern: $copies copies, at most $worst sinks each"
    }
}

if {$failures} {
    puts "check_fanout: $failures failed"
    exit 1
}
puts "check_fanout: passed"
