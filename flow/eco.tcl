# Timing and electrical ECO on the routed database, judged with sign-off's
# parasitics, libraries and constraints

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

# Max slew and capacitance of an edited net are repaired to the limit less
# this share (%). A new or rerouted net's capacitance is unknown here until it
# is routed and extracted, and global route read the slew of l2-pass-1's
# near-limit pins up to 1.35 times lower than extraction did (1 - 1/1.35).
set electrical_margin 26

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

proc timing_misses {figures} {
    set count 0
    foreach key {setup_count_SS setup_count_TT setup_count_FF hold_count_SS hold_count_TT hold_count_FF} {
        incr count [dict get $figures $key]
    }
    return $count
}

# Misses of one mode by class, in words
proc miss_words {figures} {
    set words {}
    foreach {keys label} {{setup_count_SS setup_count_TT setup_count_FF} setup
                          {hold_count_SS hold_count_TT hold_count_FF} hold
                          clock_slew_count "clock-pin slew" max_slew_count "max slew"
                          max_capacitance_count "max capacitance"} {
        set count 0
        foreach key $keys {
            incr count [dict get $figures $key]
        }
        if {$count > 0} {
            lappend words "$count $label"
        }
    }
    if {[llength $words] == 0} {
        return none
    }
    join $words {, }
}

proc judged_words {func shift} {
    if {[misses $func] + [misses $shift] == 0} {
        return "no miss in either mode"
    }
    return "func [miss_words $func]; shift [miss_words $shift]"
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

# A pin by the name that a report prints
proc pin_named {name} {
    get_pins [string map {[ \\[ ] \\]} $name]
}

proc net_named {name} {
    get_nets [string map {[ \\[ ] \\]} $name]
}

# {kind pin limit value} for each row of report_check_types on max slew and
# capacitance: the pins of one net with -net, the pins over the limit with
# -violators
proc electrical_rows {args} {
    global report_dir
    set file $report_dir/eco_electrical.txt
    report_check_types -max_slew -max_capacitance -digits 3 -no_line_splits {*}$args > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set rows {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> kind] || [regexp {^(Pin\s|-+$|\s*$)} $line]} continue
        if {$kind eq "" ||
            ![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+-?[\d.]+ \((VIOLATED|MET)\)$} $line -> pin limit value]} {
            error "electrical checks: unparsed line in $file: $line"
        }
        lappend rows [list $kind $pin $limit $value]
    }
    return $rows
}

# Rows of a net over the limit less the margin
proc electrical_over {net} {
    set over {}
    foreach row [electrical_rows -net $net -max_count 10000] {
        lassign $row kind pin limit value
        if {$value > $limit * (1 - $::electrical_margin / 100.0)} {
            lappend over $row
        }
    }
    return $over
}

# The row of a net nearest its limit, in words
proc electrical_worst {net} {
    set worst ""
    set ratio -1
    foreach row [electrical_rows -net $net -max_count 10000] {
        lassign $row kind pin limit value
        if {$value / $limit > $ratio} {
            set ratio [expr {$value / $limit}]
            set unit [expr {$kind eq "slew" ? "ps" : "fF"}]
            set worst [format "%s %.1f %s of %.0f at %s" $kind $value $unit $limit $pin]
        }
    }
    return $worst
}

# Stronger cells of a master's function and threshold flavour, weakest first
proc stronger_cells {master} {
    if {![regexp {^(.+)x(\d+)(f?)(_ASAP7_75t_S?L)$} $master -> function size fast flavour]} {
        return {}
    }
    set strength [expr {$size + ($fast eq "f" ? 0.5 : 0)}]
    set cell [lindex [get_lib_cells */$master] 0]
    set found {}
    foreach other [get_lib_cells */${function}x*$flavour] {
        set name [get_name $other]
        if {[dict exists $found $name] || ![regexp {x(\d+)(f?)_ASAP7} $name -> other_size other_fast]} continue
        set other_strength [expr {$other_size + ($other_fast eq "f" ? 0.5 : 0)}]
        if {$other_strength <= $strength || [get_property $other dont_use]} continue
        if {[sta::equiv_cell_ports $cell $other]} {
            dict set found $name $other_strength
        }
    }
    dict keys [lsort -real -stride 2 -index 1 $found]
}

# Length of a routed net's wire in microns
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} continue
            set width [expr {[$shape xMax] - [$shape xMin]}]
            set height [expr {[$shape yMax] - [$shape yMin]}]
            set length [expr {$length + double(abs($width - $height)) / $micron}]
        }
    }
    return $length
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Pi model and Elmore delays of a net from its driver pin to its load pins,
# with the wire's capacitance (fF) and resistance (kOhm) per micron
proc set_wire_model {driver loads capacitance resistance} {
    set from [pin_location $driver]
    set total 0
    set longest 0
    foreach load $loads {
        set length [expr {max(0.1, [distance $from [pin_location $load]])}]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
        set wire_r [expr {$resistance * $length}]
        sta::set_elmore $driver $load [expr {$wire_r * $capacitance * $length / 2}]
    }
    set wire_c [expr {$capacitance * $total}]
    sta::set_pi_model $driver [expr {$wire_c / 6}] [expr {0.48 * $resistance * $longest}] [expr {5 * $wire_c / 6}]
}

proc pin_location {pin} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list [expr {double($x) / $micron}] [expr {double($y) / $micron}]
}

# A buffer between a net's driver and the centroid of its loads. The driver
# moves to a new net into the buffer, which drives the old one. Both nets
# lose the old net's extracted parasitics, and nets made through the database
# get none from this session's global route, so they are modelled here: the
# old wire's capacitance per micron of Manhattan distance, its detour and the
# platform's resistance.
proc split_net {net driver master name} {
    global scene
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set from [pin_location $driver]
    set x 0
    set y 0
    set star 0
    foreach load $loads {
        set point [pin_location $load]
        set x [expr {$x + [lindex $point 0] / [llength $loads]}]
        set y [expr {$y + [lindex $point 1] / [llength $loads]}]
        set star [expr {$star + [distance $from $point]}]
    }
    set x [expr {([lindex $from 0] + $x) / 2}]
    set y [expr {([lindex $from 1] + $y) / 2}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, double([$core xMin]) / $micron), double([$core xMax]) / $micron - 2)}]
    set y [expr {min(max($y, double([$core yMin]) / $micron), double([$core yMax]) / $micron - 1)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $micron >= [$box xMin] && $x * $micron <= [$box xMax] &&
            $y * $micron >= [$box yMin] && $y * $micron <= [$box yMax]} {
            lassign [beside_macro $inst [expr {$x * $micron}] [expr {$y * $micron}]] x y
        }
    }

    set old [sta::sta_to_db_net $net]
    set capacitance [expr {1e15 * [$net wire_capacitance $scene max] / max($star, 1.0)}]
    set detour [expr {max(1.0, [wire_length $old] / max($star, 1.0))}]
    set resistance [expr {1e-9 * $detour * [est::wire_signal_resistance $scene]}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $buffer setPlacementStatus PLACED
    set near [odb::dbNet_create $block ${name}_net]
    set driver_term [sta::sta_to_db_pin $driver]
    $driver_term disconnect
    $driver_term connect $near
    [$buffer findITerm A] connect $near
    [$buffer findITerm Y] connect $old
    return [list [get_cells $name] [get_nets ${name}_net] $capacitance $resistance]
}

# The round's report: what was judged, its figures and every edit
proc write_round_report {lines} {
    global round_report input func_before func_repaired shift_before
    set stream [open $round_report w]
    foreach line $lines {
        puts $stream $line
    }
    puts $stream ""
    figure_table $stream [list "func pre" $func_before "func est" $func_repaired "shift pre" $shift_before]
    puts $stream ""
    puts $stream "pre: extracted from $input"
    puts $stream "est: after repair, with the edited nets estimated in this session"
    puts $stream ""
    set lists {clock_edits "clock edits" electrical_edits "electrical edits"
               electrical_after "electrical nets after repair" electrical_left "electrical nets over the limit less the margin"
               added "cells added" removed "cells removed" resized "cells resized" swapped "flavour swaps"
               moved "cells moved" rewired "cells rewired" rerouted "nets rerouted"
               edge_nets "kept nets rerouted at window edges"}
    foreach {name title} $lists {
        if {![info exists ::$name]} continue
        set list [set ::$name]
        puts $stream "$title: [llength $list]"
        foreach item $list {
            puts $stream "  $item"
        }
    }
    close $stream
}

file mkdir $eco_dir $report_dir
set round_report $report_dir/eco_round$round.rpt

# For flow/eco.sh, three lines: the outcome (clean, applied, unrepaired,
# not_applied and, from a judge, misses), the misses judged, and a sentence on
# what came of them
proc write_status {name status judged result} {
    set stream [open $::report_dir/$name.status w]
    puts $stream $status
    puts $stream $judged
    puts $stream $result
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
    set judged [judged_words $func_final $shift_final]
    set stream [open $report_dir/eco_final.rpt w]
    puts $stream "Sign-off's view of $input, extracted after the last ECO round: $judged"
    puts $stream ""
    figure_table $stream [list func $func_final shift $shift_final]
    close $stream
    write_status eco_final [expr {$remaining ? "misses" : "clean"}] $judged \
        "final judgement of $input: $judged"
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

set judged [judged_words $func_before $shift_before]
if {[misses $func_before] + [misses $shift_before] == 0} {
    puts "ECO: nothing to fix, $output is $input unchanged"
    write_db $output
    set stream [open $round_report w]
    puts $stream "ECO round $round on $input: nothing to fix, $output is that database unchanged"
    puts $stream ""
    figure_table $stream [list func $func_before shift $shift_before]
    close $stream
    write_status eco_round$round clean $judged \
        "round $round judged $input: $judged; not routed, $output is that database unchanged"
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

# On rel-5-l2's routed database the global route of one net reached 1 of its
# 14 pins, also after a full global route, and repair_timing stopped on it
# with RSZ-0074. A repair that stops so runs again with the edited nets timed
# on placement estimates; the next round judges the result as extracted.
proc repair_timing_or_estimate {args} {
    if {![catch {repair_timing {*}$args} message]} {
        return
    }
    if {![string match *RSZ-0074* $message]} {
        error $message
    }
    puts "ECO: repair_timing $args stopped with $message; edited nets are timed on placement estimates from here on"
    est::set_parasitics_src placement
    repair_timing {*}$args
}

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

# Max slew and capacitance of data nets
# Each net over its limit in sign-off's view first gets a stronger driver of
# the same function and flavour. A resize keeps the net's extracted wire, so
# the new size is timed on it. A net that no driver size brings under the
# limit less the margin gets a buffer between its driver and its loads, wired
# by hand as the clock buffers are. repair_design is not used: on this mix of
# extracted and global-route parasitics it stopped with RSZ-0074 on a net
# with a partial global route.
set_cmd_units -resistance kOhm
set scene [lindex [sta::find_scenes SS] 0]
set electrical_edits {}
set electrical_left {}
set electrical_nets {}
set edited_nets {}
set electrical_buffers 0
foreach row [electrical_rows -violators] {
    set net [get_full_name [get_nets -of_objects [pin_named [lindex $row 1]]]]
    if {$net ni $electrical_nets} {
        lappend electrical_nets $net
    }
}
foreach name $electrical_nets {
    set net [net_named $name]
    set before [electrical_worst $net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK" ||
        [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend electrical_left "$name: $before, not a net from one cell to cells"
        continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set size $master
    foreach cell [stronger_cells $master] {
        replace_cell $inst $cell
        set size $cell
        if {[llength [electrical_over $net]] == 0} break
    }
    if {[llength [electrical_over $net]] == 0} {
        lappend electrical_edits "$name: [get_full_name $inst] $master to $size; $before, now [electrical_worst $net]"
        lappend edited_nets $name
        continue
    }
    if {$size ne $master} {
        replace_cell $inst $master
    }

    # Buffer, then the driver, each up to the strength the limit needs
    set buffer_name eco_electrical_[incr electrical_buffers]
    lassign [split_net $net $driver BUFx2_ASAP7_75t_L $buffer_name] buffer near capacitance resistance
    set buffer_pin [get_pins -of_objects $buffer -filter "direction == output"]
    set buffer_size BUFx2_ASAP7_75t_L
    set sizes [concat BUFx2_ASAP7_75t_L [stronger_cells BUFx2_ASAP7_75t_L]]
    foreach cell $sizes {
        if {$cell ne $buffer_size} {
            replace_cell $buffer $cell
            set buffer_size $cell
        }
        set_wire_model $buffer_pin [get_pins -of_objects $net -filter "direction == input"] $capacitance $resistance
        set_wire_model $driver [get_pins -of_objects $near -filter "direction == input"] $capacitance $resistance
        if {[llength [electrical_over $net]] == 0} break
    }
    set size $master
    foreach cell [stronger_cells $master] {
        if {[llength [electrical_over $near]] == 0} break
        replace_cell $inst $cell
        set size $cell
        set driver [get_pins -of_objects $near -filter "direction == output"]
        set_wire_model $driver [get_pins -of_objects $near -filter "direction == input"] $capacitance $resistance
    }
    lassign [pin_location $buffer_pin] x y
    set edit [format "%s: %s %s at (%.1f, %.1f) um" $name $buffer_size $buffer_name $x $y]
    if {$size ne $master} {
        append edit ", [get_full_name $inst] $master to $size"
    }
    lappend electrical_edits "$edit; $before, now [electrical_worst $net], and [electrical_worst $near] on the driver's new net"
    lappend edited_nets $name [get_full_name $near]
}
foreach edit $electrical_edits {
    puts "electrical edit: $edit"
}

# Setup, then hold, where sign-off saw a miss or an edit above moved a path
set edits [expr {[llength $clock_edits] + [llength $electrical_edits]}]
if {[timing_misses $func_before] + [timing_misses $shift_before] > 0 || $edits > 0} {
    repair_timing_or_estimate -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing_or_estimate -hold -hold_margin $hold_margin
}
set func_repaired [report_view func round${round}_repaired]
print_figures $func_repaired

# Nets of the electrical repair, timed again after the timing repair
set electrical_after {}
foreach name $edited_nets {
    set net [net_named $name]
    set over [electrical_over $net]
    set state [expr {[llength $over] ? "[llength $over] pins over the limit less $electrical_margin%" : "met"}]
    lappend electrical_after "$name: $state, [electrical_worst $net]"
    if {[llength $over]} {
        lappend electrical_left "$name: [electrical_worst $net]"
    }
}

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

# A round without an edit routes nothing. Threshold swaps alone keep every
# cell's pin shapes, so the routed wires stand as they are.
set changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $swapped] +
                   [llength $moved] + [llength $rewired]}]
if {$changes == 0} {
    puts "ECO: no edit, so nothing to route; $output is $input unchanged"
    file copy -force $input $output
    write_round_report [list "ECO round $round on $input: no edit, not routed" \
        "$output is that database unchanged, and its misses are left: $judged"]
    write_status eco_round$round unrepaired $judged \
        "round $round judged $input: $judged; no edit, so not routed, $output is that database unchanged and these misses are left"
    exit 0
}
if {[llength $rerouted] == 0} {
    puts "ECO: threshold swaps only, so nothing to route"
    write_db $output
    write_round_report [list "ECO round $round on $input, written to $output" "judged: $judged" \
        "not routed: threshold swaps only"]
    write_status eco_round$round applied $judged \
        "round $round judged $input: $judged; [llength $swapped] threshold swaps, not routed, written to $output"
    exit 0
}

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
    write_round_report [list "ECO round $round on $input NOT APPLIED: detailed routing failed ($route_failure)." \
        "$output is that database unchanged, and its misses are left: $judged"]
    write_status eco_round$round not_applied $judged \
        "round $round judged $input: $judged; detailed routing failed ($route_failure), $output is that database unchanged and these misses are left"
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
write_round_report [list "ECO round $round on $input, written to $output" "judged: $judged" \
    "detailed routing: $route_violations violations, $route_attempts attempts"]
write_status eco_round$round applied $judged \
    "round $round judged $input: $judged; [llength $added] cells added, [llength $resized] resized, [llength $swapped] swapped, routed with $route_violations violations into $output"
puts "ECO round $round done in [elapsed], changes and figures in $round_report"
