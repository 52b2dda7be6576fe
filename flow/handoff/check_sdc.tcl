# Read-back of a stand-alone SDC on the netlist
#   MACRO=xpc MODE=func CORNER=SS SDC=... NETLIST=... ARRIVAL=... EFFECTIVE=... WORK=...
#   sta -exit flow/handoff/check_sdc.tcl

source flow/handoff/libraries.tcl
suppress_msg 1212
set corner $::env(CORNER)
set mode $::env(MODE)
set macro $::env(MACRO)
set failed {}
proc fail {text} { lappend ::failed $text; puts "FAIL: $text" }

read_corner_libraries $corner
read_verilog $::env(NETLIST)
sta::redirect_string_begin
set linked [link_design $macro]
set warnings [sta::redirect_string_end]
if {!$linked || $warnings ne ""} { error "linking the netlist gave:\n$warnings" }

# Plain numbers
# Only literal values: no variable, expression, sourced file or query.
set file [open $::env(SDC)]
set text [read $file]
close $file
if {![string match "# Stand-alone constraints of $macro at $corner. *" $text]} {
    fail "the heading does not name $macro at $corner"
}
foreach line [split $text \n] {
    if {[string match "#*" $line]} continue
    if {[regexp {^\s*current_design\s+(\S+)} $line -> design] && $design ne $macro} { fail "current_design $design, not $macro" }
    if {[regexp {\$|\[expr|^\s*source\s|get_property|mean_arrival|-quiet} $line]} { fail "not plain: $line" }
}

# Every pattern matches
# The call goes through eval, as the timer's warnings read each caller's
# command as a list, which {*} is not.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command real_$command
    proc $command {args} [format {
        set found [eval [linsert $args 0 real_%1$s]]
        if {![llength $found]} { lappend ::unmatched "%1$s $args" }
        return $found
    } $command]
}

set unmatched {}
sta::redirect_string_begin
if {[catch { read_sdc $::env(SDC) } message]} { fail "read_sdc stopped: $message" }
set warnings [sta::redirect_string_end]
foreach line [split [string trim $warnings] \n] {
    if {$line ne ""} { fail "read_sdc: $line" }
}
foreach pattern [lsort -unique $unmatched] { fail "$pattern matches nothing" }

# Same constraints as the flow's
set offsets {}
set file [open $::env(ARRIVAL)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line clock register early late
    dict set offsets ${clock}_early $early
    dict set offsets ${clock}_late $late
}
close $file
proc constraints {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set lines {}
    foreach line [split $text \n] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} continue
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)$} $line -> command value rest]} {
            if {[regexp { -reference_pin \[get_pins \{[^\}]*\}\]} $rest reference]} {
                set rest [string map [list $reference ""] $rest]
                if {![regexp {\-clock \[get_clocks \{(\w+)\}\].* -(min|max) } $rest -> clock side]} {
                    error "cannot read $line"
                }
                set offset [dict get $::offsets ${clock}_[expr {$side eq "max" ? "late" : "early"}]]
                set value [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
            }
            if {abs($value) < 0.0005} { set value 0 }
            set line "$command [format %.3f $value] $rest"
        }
        lappend lines $line
    }
    return [lsort $lines]
}
write_sdc -no_timestamp -digits 6 $::env(WORK)/effective_${mode}_$corner.sdc
set standalone [constraints $::env(WORK)/effective_${mode}_$corner.sdc]
set flow [constraints $::env(EFFECTIVE)]
set only_flow [lmap line $flow { if {$line in $standalone} continue; set line }]
set only_standalone [lmap line $standalone { if {$line in $flow} continue; set line }]
foreach line [lrange $only_flow 0 9] { fail "only in the flow's SDC: $line" }
foreach line [lrange $only_standalone 0 9] { fail "only in the stand-alone SDC: $line" }

puts "constraints: [llength $standalone] commands, [llength $only_flow] only in the flow's\
      and [llength $only_standalone] only in the stand-alone SDC"
if {[llength $failed]} {
    puts "check_sdc: FAIL for $mode at $corner ([llength $failed] items)"
    exit 1
}
puts "check_sdc: PASS for $mode at $corner"
