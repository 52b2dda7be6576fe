# Supply connections of a database
#   DB=build/flow/3_place_global.odb openroad -no_init -exit scripts/check_supplies.tcl
#
# Every supply pin of every instance must be on VDD or VSS, both nets must
# have block pins, and the grid of each must hold together from those pins
# down to the macros (check_power_grid -floorplanning). Standard cells are
# judged by their connections alone, since global placement leaves them off
# the rows.

source flow/common.tcl
read_db $::env(DB)
set_parasitics
set block [ord::get_db_block]
set failures 0

set expected [dict create POWER VDD GROUND VSS]
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $expected $type]} {
            puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $expected $type]"
            incr failures
        }
    }
}
puts "supply pins: $checked checked"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getBTerms]]} {
        puts "FAIL: $supply is missing, not special or has no block pin"
        incr failures
        continue
    }
    if {[catch {check_power_grid -net $supply -floorplanning} message]} {
        puts "FAIL: check_power_grid -net $supply: $message"
        incr failures
    }
}

if {$failures} {
    puts "check_supplies: $failures failed"
    exit 1
}
puts "check_supplies: passed"
