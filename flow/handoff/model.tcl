# Liberty timing models of one mode at one corner, with the block's derates
#
# write_timing_model ignores derates, so the nominal model is corrected port
# by port from the flat block timed with and without them. A setup value takes
# the change in that port's worst setup slack, a hold value the change in its
# worst hold slack. Each output has one clock-to-output table, which cannot
# carry both the late delay of the longest path and the early delay of the
# shortest, so two libraries are written: LIBERTY for -max and LIBERTY_MIN for
# -min, equal except for those tables. Liberty ocv_derate groups would scale
# the arc delays but neither the setup and hold values nor each output's own
# shortest path, so they are not used.

source flow/handoff/libraries.tcl
suppress_message STA 1212
set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
set macro $::env(MACRO)
set name ${macro}_${mode}_$corner
read_corner_libraries $corner
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# Constraints without drivers and derates
# write_timing_model counts the clock port's driving cell into every arc, so
# the model is written with no port drivers at all. The derates are held back
# and applied once the nominal figures are taken.
proc set_driving_cell {args} {}
rename set_timing_derate apply_timing_derate
set derates {}
proc set_timing_derate {args} { lappend ::derates $args }
read_sdc $::env(SDC)

# Nominal model
# It is written before anything is timed: once arrivals are known, the timer
# keeps each net's reduced parasitics, and the load sweep behind the output
# tables would then miss them (12 ps on every output arc).
write_timing_model -library_name $name -cell_name $macro $work/$name.lib
write_sdc -no_timestamp -digits 6 $work/model_${mode}_$corner.sdc
set file [open $work/$name.lib]
set nominal [split [read $file] \n]
close $file

# Arcs to correct
# Setup, hold and clock-to-output arcs on rising clock edges are all that the
# writer gives this block; any other kind stops the run.
set arcs {}
foreach line $nominal {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} continue
    if {[regexp {related_pin : "(\w+)";} $line -> clock]} continue
    if {[regexp {timing_type : (\w+);} $line -> type]} {
        if {$type in {min_clock_tree_path max_clock_tree_path}} continue
        if {$type ni {setup_rising hold_rising rising_edge}} { error "$pin has a $type arc, which is not corrected" }
        dict lappend arcs $pin [list $type $clock]
    }
}
set clocks_of {}
dict for {pin list} $arcs {
    foreach arc $list { dict set clocks_of $pin [lindex $arc 1] 1 }
    if {[llength [dict keys [dict get $clocks_of $pin]]] > 1 && [lsearch -index 0 $list rising_edge] >= 0} {
        error "output $pin has arcs from more than one clock"
    }
}

# The SPEF is read again to drop the loads of the model's sweep.
read_spef $::env(SPEF)
puts "nominal: worst setup slack [format %.3f [worst_slack -max]] ps, worst hold slack [format %.3f [worst_slack -min]] ps"

proc input_slack {pin clock type edge} {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    if {[dict size [dict get $::clocks_of $pin]] == 1} {
        return [get_property [sta::find_pin $pin] slack_${side}_$edge]
    }
    set end [lindex [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] -path_delay $side] 0]
    if {$end eq ""} { return INF }
    return [get_property $end slack]
}
proc figures {} {
    set figures {}
    dict for {pin list} $::arcs {
        set port [sta::find_pin $pin]
        foreach arc $list {
            lassign $arc type clock
            foreach edge {rise fall} {
                if {$type eq "rising_edge"} {
                    set value [list [get_property $port arrival_max_$edge] [get_property $port arrival_min_$edge]]
                } else {
                    set value [input_slack $pin $clock $type $edge]
                }
                dict set figures $pin $type $clock $edge $value
            }
        }
    }
    return $figures
}

# Worst slack of every port with a timed path, on each side
# An unread input still has a slack on its pin, made of its delay alone, so
# the ports are taken from the paths.
set timed {}
foreach port [concat [all_inputs] [all_outputs]] {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        if {[llength [find_timing_paths $direction $port -path_delay $side]]} {
            dict lappend timed [get_full_name $port] $side
        }
    }
}
proc port_slacks {} {
    set slacks {}
    dict for {name sides} $::timed {
        foreach side $sides {
            dict set slacks $name $side [get_property [sta::find_pin $name] slack_$side]
        }
    }
    return $slacks
}
set before [figures]
set slacks_before [port_slacks]

foreach derate $derates { apply_timing_derate {*}$derate }
puts "derated: worst setup slack [format %.3f [worst_slack -max]] ps, worst hold slack [format %.3f [worst_slack -min]] ps"
set after [figures]
set slacks_after [port_slacks]

# Derates of the output drivers
# Each output table is set to the flat block's derated arrival at the load
# that the model pin sees in the session (the port's load and the pin's own
# capacitance), and keeps its slope. Only the last stage of an output path
# depends on the load, so the slope takes that stage's derate. The drivers
# are standard cells, which take the block-wide cell and net derates.
set factor {}
foreach derate $derates {
    if {[llength $derate] == 3 && [lindex $derate 2] in {-cell_delay -net_delay}} {
        dict set factor [string trimleft [lindex $derate 0] -] [lindex $derate 2] [lindex $derate 1]
    }
}
foreach side {early late} {
    if {![dict exists $factor $side -cell_delay] || ![dict exists $factor $side -net_delay]
        || [dict get $factor $side -cell_delay] != [dict get $factor $side -net_delay]} {
        error "the $side derates of cells and nets are missing or differ: $factor"
    }
    dict set factor $side [dict get $factor $side -cell_delay]
}
foreach port [all_outputs] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"] {
        set master [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match fake* $master]} { error "output [get_full_name $port] is driven by the macro $master" }
    }
}
set loads {}
set file [open $work/model_${mode}_$corner.sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} { dict set loads $port $load }
}
close $file

# Corrected tables
proc numbers {line} {
    if {![regexp {(?:values|index_1)\("([^"]*)"\)} $line -> text]} { error "no numbers in: $line" }
    return [lmap value [split $text ,] { string trim $value }]
}
proc with_values {line values} {
    regsub {values\("[^"]*"\)} $line [format {values("%s")} [join [lmap value $values { format %.5f $value }] ,]]
}
proc interpolate {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
set shifts {}
proc shift {kind value} {
    dict lappend ::shifts $kind $value
    return $value
}
set table_error 0.0
set table ""
set offsets {}
set max_lines {}
set min_lines {}
foreach line $nominal {
    regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
    regexp {related_pin : "(\w+)";} $line -> clock
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^        (\w+)\(} $line -> table]} { regexp {(rise|fall)} $table edge }
    if {[regexp {^          index_1\(} $line]} { set index [numbers $line] }
    regexp {^      capacitance : ([0-9.]+);} $line -> pin_load
    set max_line $line
    set min_line $line
    if {[regexp {^library \(} $line]} {
        set min_line "library (${name}_min) \{"
    } elseif {[regexp {^          values\(} $line] && $table in {rise_constraint fall_constraint}} {
        set offset [expr {[dict get $before $pin $type $clock $edge] - [dict get $after $pin $type $clock $edge]}]
        lappend offsets [list $pin $clock $type $edge [format %.3f [dict get $before $pin $type $clock $edge]] \
            [format %.3f [dict get $after $pin $type $clock $edge]]]
        set max_line [with_values $line [lmap value [numbers $line] { expr {$value + [shift $type $offset]} }]]
        set min_line $max_line
    } elseif {[regexp {^          values\(} $line] && $table in {cell_rise cell_fall} && $type eq "rising_edge"} {
        lassign [dict get $before $pin $type $clock $edge] late_before early_before
        lassign [dict get $after $pin $type $clock $edge] late_after early_after
        set load [expr {[dict get $loads $pin] + $pin_load}]
        set values [numbers $line]
        set at_load [interpolate $index $values $load]
        set table_error [expr {max($table_error, abs($at_load - $late_before))}]
        lappend offsets [list $pin $clock $edge [format %.3f $at_load] [format %.3f $late_before] \
            [format %.3f $late_after] [format %.3f $early_before] [format %.3f $early_after]]
        set late [lmap value $values { expr {$late_after + [dict get $factor late] * ($value - $at_load)} }]
        set early [lmap value $values { expr {$early_after + [dict get $factor early] * ($value - $at_load)} }]
        shift late_output [expr {$late_after - $at_load}]
        shift early_output [expr {$early_after - $at_load}]
        set max_line [with_values $line $late]
        set min_line [with_values $line $early]
    }
    if {[regexp {^        \}$} $line]} { set table "" }
    lappend max_lines $max_line
    lappend min_lines $min_line
}
set file [open $work/offsets_${mode}_$corner.txt w]
puts $file [join $offsets \n]
close $file
puts [format "nominal table against the flat arrival at the session's load: %.3f ps at most" $table_error]
foreach {kind text} {setup_rising "setup values" hold_rising "hold values" late_output "late output delays, from the nominal table"
                     early_output "early output delays, from the nominal table"} {
    set values [dict get $shifts $kind]
    puts [format "%s: %d shifted by %.3f to %.3f ps" $text [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Reference slacks for the read-back
# Every port with a clocked path, flat and without drivers, nominal and with
# the derates. The resets' bound is an exception that the read-back does not
# replay, so they are left out.
set file [open $work/reference_${mode}_$corner.tsv w]
dict for {port sides} $slacks_after {
    if {$port in {rst_n aresetn}} continue
    set kind [expr {[get_property [get_ports $port] direction] eq "input" ? "input" : "output"}]
    dict for {side derated} $sides {
        puts $file [list $kind $side $port [format %.3f [dict get $slacks_before $port $side]] [format %.3f $derated]]
    }
}
close $file

# Ports whose arcs rest on the macros' typical view
# Tracing stops only at data pins of registers, so a data port found here
# meets a macro pin without a register between.
set macros [get_cells -filter "ref_name =~ fake*" *]
set touched {}
foreach pin [concat [get_fanin -to [get_pins -of_objects $macros -filter "direction == input"] -flat] \
                    [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -flat]] {
    if {[$pin is_top_level_port] && ![sta::is_clock $pin]} { dict set touched [get_full_name $pin] 1 }
}
set touched [lsort -dictionary [dict keys $touched]]
puts "ports through a macro: [expr {[llength $touched] ? $touched : "none"}]"

# Heading
set typical [expr {$corner eq "TT" ? "which is the corner of their only view" : "which stands in at $corner"}]
if {[llength $touched]} {
    set estimate "Estimated: the arcs of [join $touched {, }] pass through a macro, whose
   typical view ($typical) is derated by 10%."
} else {
    set estimate "No data port reaches an SRAM or register-file macro without a register
   between, so no arc rests on their typical-only view ($typical)."
}
set title [dict get {func "functional mode" shift "scan mode"} $mode]
set sdc [file tail $::env(SDC)]
foreach {path lines side pair} [list $::env(LIBERTY) $max_lines max [file tail $::env(LIBERTY_MIN)] \
                                     $::env(LIBERTY_MIN) $min_lines min [file tail $::env(LIBERTY)]] {
    set outputs [expr {$side eq "max"
        ? "Output delays are those of the longest\n   path with the late derates, for setup at the chip."
        : "Output delays are those of the shortest\n   path with the early derates, for hold at the chip."}]
    set file [open $path w]
    puts $file "/* Timing model of the routed $macro block, $title, at $corner, for -$side analysis.
   Generated by flow/handoff/model.tcl from the extracted layout and $sdc,
   without port drivers; do not edit. Read it with $pair as the
   -[expr {$side eq "max" ? "min" : "max"}] library of the same corner.
   The block's on-chip variation derates are in the arcs: setup values late,
   hold values early. $outputs
   write_timing_model leaves derates out, so each setup and hold value is the
   nominal one moved by the change in that port's flat slack under the
   derates, and each output table is set to the flat block's derated arrival
   at the port's load. Clock uncertainty is not in the arcs, and the clock
   tree path values are nominal insertion delays for balancing the chip's
   tree. The chip must not derate this cell again.
   $estimate */"
    puts -nonewline $file [join $lines \n]
    close $file
}
