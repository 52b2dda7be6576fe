# Share of SLVT cells in a database
#   DB=build/flow/3_place_repair.odb openroad -no_init -exit scripts/check_vt.tcl
#
# Counts standard cells by their threshold-voltage suffix, taps and fill
# aside. SLVT may make up at most 32% of them.

read_db $::env(DB)
set block [ord::get_db_block]

set counts [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
        dict incr counts $vt
    } elseif {![[$inst getMaster] isBlock]} {
        puts "FAIL: cell [$inst getName] of $name has no threshold suffix"
        exit 1
    }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {!$total} {
    puts "FAIL: no standard cells"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: LVT %d, SLVT %d, RVT %d; SLVT share %.1f%%" $total \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share]
if {$share > 32.0} {
    puts [format "FAIL: SLVT share %.1f%% is over 32%%" $share]
    exit 1
}
puts "check_vt: passed"
