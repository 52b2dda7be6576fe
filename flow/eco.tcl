# Timing ECO on the routed database, judged with sign-off's parasitics,
# libraries and constraints

source flow/eco_report.tcl

# One round of the stage (flow/eco.sh) takes ECO_INPUT to ECO_OUTPUT. With
# ECO_JUDGE set, the session only extracts ECO_INPUT and judges it.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/5_2_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/5_3_eco.odb"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set threads [ord::thread_count]
set started [clock seconds]

# Repair targets in ps. They sit above sign-off's zero because the new and
# rewired nets are timed from global routes here, and from extracted detailed
# routes at sign-off. The hold margin is the error measured on rel-1, where
# the one endpoint repaired to +4.1 ps on global routes came out at -3.1 ps
# extracted (7.2 ps).
set setup_margin 5
set hold_margin 8
set clock_slew_margin 4

proc elapsed {} {
    format "%d s" [expr {[clock seconds] - $::started}]
}

# Sessions beside this one, each a judge of one database and mode
proc start_judge {db mode tag threads} {
    global build_dir report_dir
    file delete $report_dir/eco_${tag}_$mode.tcl
    exec env XPC_BUILD=$build_dir ECO_DB=$db ECO_MODE=$mode ECO_TAG=$tag \
        openroad -no_init -no_splash -exit -threads $threads flow/eco_report.tcl \
        > $report_dir/eco_${tag}_$mode.log 2>@1 &
}

# Tcl reaps a detached child only at a later exec, so an ended judge stays
# behind as a zombie until then.
proc finish_judge {pid mode tag} {
    global report_dir
    while {![catch {open /proc/$pid/stat} stream]} {
        set state [lindex [read $stream] 2]
        close $stream
        if {$state eq "Z"} break
        after 5000
    }
    exec true
    set file $report_dir/eco_${tag}_$mode.tcl
    if {![file exists $file]} {
        error "the $tag judgement of mode $mode failed; see $report_dir/eco_${tag}_$mode.log"
    }
    source $file
    return $figures($mode)
}

proc extract {db threads} {
    global build_dir report_dir
    set log $report_dir/eco_extract_[file rootname [file tail $db]].log
    if {[catch {exec env XPC_BUILD=$build_dir ECO_DB=$db \
            openroad -no_init -no_splash -exit -threads $threads flow/eco_report.tcl > $log 2>@1}]} {
        error "extraction of $db failed; see $log"
    }
}

proc misses {figures} {
    set count 0
    foreach key {setup_count_SS setup_count_TT setup_count_FF hold_count_SS hold_count_TT hold_count_FF
                 max_slew_count max_capacitance_count clock_slew_count} {
        incr count [dict get $figures $key]
    }
    return $count
}

# Figures side by side, one column for each {heading figures} pair
proc figure_table {stream columns} {
    set line [format %-28s figure]
    foreach {heading figures} $columns {
        append line [format " %10s" $heading]
    }
    puts $stream $line
    foreach {key label} {setup_wns_SS "setup WNS SS (ps)" setup_count_SS "setup misses SS"
                         setup_wns_TT "setup WNS TT (ps)" setup_wns_FF "setup WNS FF (ps)"
                         hold_wns_SS "hold WNS SS (ps)" hold_wns_TT "hold WNS TT (ps)"
                         hold_wns_FF "hold WNS FF (ps)" hold_count_FF "hold misses FF"
                         clock_slew_worst "clock-pin slew TT (ps)" clock_slew_count "clock pins over the limit"
                         max_slew_count "max slew misses" max_capacitance_count "max capacitance misses"} {
        set line [format %-28s $label]
        foreach {heading figures} $columns {
            set value [dict get $figures $key]
            if {![string is integer $value]} {
                set value [format %.2f $value]
            }
            append line [format " %10s" $value]
        }
        puts $stream $line
    }
}

# Every instance: master, location and signal nets by pin
proc snapshot {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $found
}

# Threshold flavours share one layout, so a swap between them needs no new
# placement or routing.
proc same_layout {master other} {
    expr {[regsub {_ASAP7_75t_S?L$} $master {}] eq [regsub {_ASAP7_75t_S?L$} $other {}]}
}

# A point 2 um outside the macro edge nearest to (x, y), in microns
proc beside_macro {macro x y} {
    set box [$macro getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {2 * $micron}]
    set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
    list [expr {double($x) / $micron}] [expr {double($y) / $micron}]
}

file mkdir $eco_dir $report_dir
set round_report $report_dir/eco_round$round.rpt

proc write_status {name status} {
    set stream [open $::report_dir/$name.status w]
    puts $stream $status
    close $stream
}

# Judgement of a finished round, in a session of its own after the router's
# session has ended
if {[info exists ::env(ECO_JUDGE)]} {
    puts "extracting parasitics of $input"
    extract $input $threads
    set func_pid [start_judge $input func final [expr {max(1, $threads / 2)}]]
    set shift_pid [start_judge $input shift final [expr {max(1, $threads / 2)}]]
    set func_final [finish_judge $func_pid func final]
    set shift_final [finish_judge $shift_pid shift final]
    print_figures $func_final
    print_figures $shift_final
    set remaining [expr {[misses $func_final] + [misses $shift_final]}]
    set stream [open $report_dir/eco_final.rpt w]
    puts $stream "Sign-off's view of $input, extracted after the last ECO round: $remaining misses"
    puts $stream ""
    figure_table $stream [list func $func_final shift $shift_final]
    close $stream
    write_status eco_final [expr {$remaining ? "misses $remaining" : "clean"}]
    exit 0
}

# Parasitics of the routed database, and its shift mode beside this session
puts "ECO round $round on $input"
puts "extracting parasitics of $input"
extract $input $threads
set shift_before [start_judge $input shift round${round}_before 1]

# Functional mode, as sign-off times it
read_timing_view $input $eco_dir/[file rootname [file tail $input]].spef func
set func_before [report_view func round${round}_before]
print_figures $func_before
puts "sign-off view read in [elapsed]"
set shift_before [finish_judge $shift_before shift round${round}_before]
print_figures $shift_before

if {[misses $func_before] + [misses $shift_before] == 0} {
    puts "ECO: nothing to fix, $output is $input unchanged"
    write_db $output
    set stream [open $round_report w]
    puts $stream "ECO round $round on $input: nothing to fix, $output is that database unchanged"
    puts $stream ""
    figure_table $stream [list func $func_before shift $shift_before]
    close $stream
    write_status eco_round$round clean
    exit 0
}
if {[misses $shift_before] > 0 && [misses $func_before] == 0} {
    puts "ECO: misses in shift mode only, which the functional view here does not see"
}

set block [ord::get_db_block]
set original [snapshot]

# Routing and estimation as in the flow's routing stages
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/global_route_rc.tcl
set_global_route_rc
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Nets that an edit touches are timed from their global routes from here on;
# the others keep their extracted parasitics.
global_route -start_incremental
est::set_parasitics_src global_routing

# Clock-pin slew
# The extracted nets are judged against the limit itself, the nets edited
# here against the limit less the margin.
# A macro's clock pin (25 fF) at the end of a leaf net slows every pin on it.
# The macro pins get a leaf buffer of their own, placed beside them, and a
# leaf driver that is still over the limit is upsized. The buffer is wired by
# hand, because insert_buffer -load_pins crashed in its legalizer (DPL
# pointOffMacro) on this database.
set clock_edits {}
set clock_buffers 0
set upsized {}
set slow_nets {}
foreach miss [clock_slew_misses $clock_slew_limit] {
    set net [get_full_name [get_nets -of_objects [get_pins [lindex $miss 0]]]]
    if {$net ni $slow_nets} {
        lappend slow_nets $net
    }
}
set clock_nets $slow_nets
foreach name $slow_nets {
    set net [get_nets $name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set macro_pins {}
    set x 0
    set y 0
    foreach pin $loads {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins [get_full_name $pin]
            set macro [$iterm getInst]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
    }
    if {[llength $macro_pins] == 0 || [llength $macro_pins] == [llength $loads]} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_macro_clock_[incr clock_buffers]]
    set buffer_net [odb::dbNet_create $block [$buffer getName]_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [sta::sta_to_db_net $net]
    [$buffer findITerm Y] connect $buffer_net
    foreach pin $macro_pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        $iterm disconnect
        $iterm connect $buffer_net
    }
    set micron [$block getDbUnitsPerMicron]
    lassign [beside_macro $macro [expr {$x / [llength $macro_pins]}] [expr {$y / [llength $macro_pins]}]] buffer_x buffer_y
    $buffer setLocation [expr {round($buffer_x * $micron)}] [expr {round($buffer_y * $micron)}]
    $buffer setPlacementStatus PLACED
    lappend clock_nets [$buffer_net getName]
    lappend clock_edits "$name: [llength $macro_pins] macro clock pins onto a $master of their own"
}
set sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
foreach step {1 2} {
    foreach miss [clock_slew_misses [expr {$clock_slew_limit - $clock_slew_margin}]] {
        lassign $miss name slew
        set net [get_nets -of_objects [get_pins $name]]
        if {[get_full_name $net] ni $clock_nets && $slew <= $clock_slew_limit} continue
        set driver [get_cells -of_objects [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
        set size [lsearch $sizes [get_property $driver ref_name]]
        if {$size < 0 || $size == [llength $sizes] - 1 || [get_full_name $driver] in $upsized} continue
        replace_cell $driver [lindex $sizes $size+1]
        lappend upsized [get_full_name $driver]
        lappend clock_nets [get_full_name $net]
        lappend clock_edits "[get_full_name $driver]: [lindex $sizes $size+1] for $name at [format %.1f $slew] ps"
    }
    set upsized {}
}
foreach edit $clock_edits {
    puts "clock edit: $edit"
}

# Slew and load of the data nets are not repaired here. repair_design on
# this mix of extracted and global-route parasitics stopped with RSZ-0074 on
# a net with a partial global route, and the one net class that missed (the
# scan-enable tree, constant in this mode) gets its margin at placement.
# Misses of that kind are reported and left standing.

# Setup, then hold
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
set func_repaired [report_view func round${round}_repaired]
print_figures $func_repaired

# Legal placement with every cell held but the new and resized ones
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[same_layout [lindex [dict get $original $name] 0] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# What changed, and the nets whose pins changed or moved
set final [snapshot]
set added {}
set removed {}
set resized {}
set swapped {}
set moved {}
set rewired {}
set reroute [dict create]
dict for {name record} $final {
    lassign $record master location pins
    if {![dict exists $original $name]} {
        lappend added "$name $master"
        foreach {pin net} $pins { dict set reroute $net 1 }
        continue
    }
    lassign [dict get $original $name] old_master old_location old_pins
    set touched 0
    if {$master ne $old_master} {
        if {[same_layout $master $old_master]} {
            lappend swapped "$name $old_master $master"
        } else {
            lappend resized "$name $old_master $master"
            set touched 1
        }
    }
    if {$location ne $old_location} {
        lappend moved "$name $old_location $location"
        set touched 1
    }
    if {$pins ne $old_pins} {
        lappend rewired $name
        foreach {pin net} $old_pins {
            if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
                dict set reroute $net 1
            }
        }
        foreach {pin net} $pins {
            if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
                dict set reroute $net 1
            }
        }
    }
    if {$touched} {
        foreach {pin net} $pins { dict set reroute $net 1 }
    }
}
dict for {name record} $original {
    if {![dict exists $final $name]} {
        lappend removed "$name [lindex $record 0]"
        foreach {pin net} [lindex $record 2] { dict set reroute $net 1 }
    }
}
set rerouted {}
foreach name [lsort [dict keys $reroute]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "ECO: %d cells added, %d removed, %d resized, %d swapped in flavour, %d moved, %d rewired; %d nets rerouted" \
    [llength $added] [llength $removed] [llength $resized] [llength $swapped] [llength $moved] \
    [llength $rewired] [llength $rerouted]]

# Routes for the touched nets
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
puts "global routing done in [elapsed]"

# Nets whose kept wire reaches a pin from across a routing-window edge
# The router works the block in windows on the global-routing grid, and a wire
# that it once stitched at a window edge can end on a pin in the next window
# over, away from every one of that pin's access points. When a later route
# rips such a net up in that window, it finds the pin there but none of its
# access points and stops with DRT-1231. Those nets are routed again from
# their guides, which is how the first detailed route reached the pins.
proc edge_stitched_nets {skip} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines(x) [$grid getGridX]
    set lines(y) [$grid getGridY]
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[dict exists $skip [$net getName]]} continue
        set edges {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set points {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] x y
                lappend points [lrange [placed_box $inst [list $x $y $x $y]] 0 1]
            }
            if {[llength $points] == 0} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    set box [placed_box $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
                    foreach axis {x y} index {0 1} {
                        set low [lindex $box $index]
                        set high [lindex $box [expr {$index + 2}]]
                        foreach line $lines($axis) {
                            if {$line <= $low} continue
                            if {$line >= $high} break
                            set below 1
                            set above 1
                            foreach point $points {
                                if {[lindex $point $index] <= $line} { set above 0 }
                                if {[lindex $point $index] >= $line} { set below 0 }
                            }
                            if {$above} { lappend edges [list [$layer getName] $box $index $line low $iterm] }
                            if {$below} { lappend edges [list [$layer getName] $box $index $line high $iterm] }
                        }
                    }
                }
            }
        }
        if {[llength $edges] == 0} continue
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                set wire [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                foreach edge $edges {
                    lassign $edge layer_name box index line side iterm
                    if {$layer_name ne [$layer getName]} continue
                    if {[lindex $wire 2] < [lindex $box 0] || [lindex $wire 0] > [lindex $box 2] ||
                        [lindex $wire 3] < [lindex $box 1] || [lindex $wire 1] > [lindex $box 3]} continue
                    set wire_low [lindex $wire $index]
                    set wire_high [lindex $wire [expr {$index + 2}]]
                    set pin_low [lindex $box $index]
                    set pin_high [lindex $box [expr {$index + 2}]]
                    # The wire comes in over the pin's edge on the window's side
                    # and stops within a track of the window edge.
                    if {$side eq "high"} {
                        set hit [expr {min($wire_high, $pin_high) > $line && $wire_high > $pin_high &&
                                       abs($wire_low - $line) <= [$layer getPitch]}]
                    } else {
                        set hit [expr {max($wire_low, $pin_low) < $line && $wire_low < $pin_low &&
                                       abs($wire_high - $line) <= [$layer getPitch]}]
                    }
                    if {$hit} {
                        dict lappend found [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
    }
    return $found
}

# A box of the master's frame placed with the instance
proc placed_box {inst box} {
    lassign $box x_low y_low x_high y_high
    set bbox [$inst getBBox]
    set x [$bbox xMin]
    set y [$bbox yMin]
    set width [expr {[$bbox xMax] - $x}]
    set height [expr {[$bbox yMax] - $y}]
    switch [$inst getOrient] {
        R0 { list [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}] }
        MX { list [expr {$x + $x_low}] [expr {$y + $height - $y_high}] [expr {$x + $x_high}] [expr {$y + $height - $y_low}] }
        MY { list [expr {$x + $width - $x_high}] [expr {$y + $y_low}] [expr {$x + $width - $x_low}] [expr {$y + $y_high}] }
        R180 { list [expr {$x + $width - $x_high}] [expr {$y + $height - $y_high}] [expr {$x + $width - $x_low}] [expr {$y + $height - $y_low}] }
        default { error "placed_box: orientation [$inst getOrient] of [$inst getName]" }
    }
}

set edge_nets {}
dict for {name pins} [edge_stitched_nets $reroute] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    lappend rerouted $name
    lappend edge_nets "$name: [join [lsort -unique $pins] {, }]"
}
puts "ECO: [llength $edge_nets] kept nets rerouted, their wires ending on a pin across a window edge"

# Should the router still stop with DRT-1231, that pin's net loses its wires
# too, and routing starts again. If routing still fails, the stage writes the
# routed database unchanged and says so, so that sign-off judges the layout
# without the ECO; any error other than DRT-1231 stops the stage.
proc find_pin_net {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

set route_attempts 0
set route_failure ""
while {1} {
    incr route_attempts
    utl::teeStringBegin
    set failed [catch {detailed_route \
        -output_drc $report_dir/eco_round${round}_drc.rpt \
        -drc_report_iter_step 5 \
        -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
        error "ECO detailed routing failed: $message"
    }
    set net [find_pin_net $pin_name]
    if {$route_attempts >= 3 || $net eq "NULL"} {
        set route_failure "DRT-1231 at $pin_name after $route_attempts attempts"
        break
    }
    puts "ECO: DRT-1231 at $pin_name, rerouting [$net getName] as well"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
if {$route_failure ne ""} {
    puts "ECO NOT APPLIED: detailed routing failed ($route_failure); $output is $input unchanged"
    file copy -force $input $output
    set stream [open $round_report w]
    puts $stream "ECO round $round on $input NOT APPLIED: detailed routing failed ($route_failure)."
    puts $stream "$output is that database unchanged, and the misses below stand."
    puts $stream ""
    figure_table $stream [list func $func_before shift $shift_before]
    close $stream
    write_status eco_round$round not_applied
    exit 0
}
puts "detailed routing attempts: $route_attempts"
if {![design_is_routed]} {
    error "detailed routing left nets unrouted"
}
set stream [open $report_dir/eco_round${round}_drc.rpt]
set route_violations [regexp -all {violation type} [read $stream]]
close $stream
puts "detailed routing: $route_violations violations"
write_db $output
puts "$output written in [elapsed]"

# Change report
# The result is judged by the next session, once this one and its router's
# memory are gone.
set stream [open $round_report w]
puts $stream "ECO round $round on $input, written to $output"
puts $stream "detailed routing: $route_violations violations, $route_attempts attempts"
puts $stream ""
figure_table $stream [list "func pre" $func_before "func est" $func_repaired "shift pre" $shift_before]
puts $stream ""
puts $stream "pre: extracted from $input"
puts $stream "est: after repair, with the edited nets timed from global routes"
puts $stream ""
foreach {title list} [list "clock edits" $clock_edits "cells added" $added "cells removed" $removed \
                          "cells resized" $resized "flavour swaps" $swapped "cells moved" $moved \
                          "cells rewired" $rewired "nets rerouted" $rerouted \
                          "kept nets rerouted at window edges" $edge_nets] {
    puts $stream "$title: [llength $list]"
    foreach item $list {
        puts $stream "  $item"
    }
}
close $stream
write_status eco_round$round applied
puts "ECO round $round done in [elapsed], changes and figures in $round_report"
