# Outline and utilization of a placed database
#   DB=build/flow/3_place_repair.odb openroad -no_init -exit scripts/check_outline.tcl
#
# Utilization counts standard cells, taps and macros over the core. The core
# is sized from the synthesized area at 53% (build/flow/1_synth_stat.txt, in
# Liberty areas), and scan, taps and repair then add to it.

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set failures 0

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, aspect %.3f:1" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area $utilization]

if {abs($aspect - 4.0) > 0.04} {
    puts "FAIL: aspect ratio $aspect is not 4:1"
    incr failures
}
if {$utilization > 65.0} {
    puts [format "FAIL: utilization %.1f%% is over 65%%" $utilization]
    incr failures
}

set stat_file [file join [file dirname $::env(DB)] 1_synth_stat.txt]
set stream [open $stat_file]
set stat [read $stream]
close $stream
if {![regexp {Chip area for top module '\\xpc': ([0-9.]+)} $stat -> synth_area]} {
    puts "FAIL: no chip area in $stat_file"
    incr failures
} else {
    set synth_utilization [expr {100.0 * $synth_area / $core_area}]
    puts [format "synthesized area %.1f um2, %.1f%% of the core" $synth_area $synth_utilization]
    if {abs($synth_utilization - 53.0) > 1.5} {
        puts [format "FAIL: the core holds the synthesized area at %.1f%%, not 53%%" $synth_utilization]
        incr failures
    }
}

if {$failures} {
    puts "check_outline: $failures failed"
    exit 1
}
puts "check_outline: passed"
