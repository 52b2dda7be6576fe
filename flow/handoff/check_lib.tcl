# Read-back of a Liberty timing model against the block's own port paths
#   CORNER=SS LIBERTY=... NETLIST=... WORK=... sta -exit flow/handoff/check_lib.tcl

set corner $::env(CORNER)
set work $::env(WORK)

# Timing of the model must match the flat block's within this many ps. The
# model's setup and hold values are single numbers taken at zero input slew
# and its output arcs are tables over load, so the only expected differences
# are the Liberty file's five decimals and the table interpolation at the
# 4 fF load.
set tolerance 1.0

sta::redirect_string_begin
read_liberty $::env(LIBERTY)
set warnings [sta::redirect_string_end]
if {$warnings ne ""} { error "reading the model gave:\n$warnings" }

# Wrapper
# The ports as the netlist declares them, each tied straight to the model's.
set file [open $::env(NETLIST)]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    }
}
close $file
if {![llength $names]} { error "no port declarations in $::env(NETLIST)" }
set file [open $work/wrapper_$corner.v w]
puts $file "module xpc_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  xpc u_xpc ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/wrapper_$corner.v
sta::redirect_string_begin
set linked [link_design xpc_wrapper]
set warnings [sta::redirect_string_end]
if {!$linked || $warnings ne ""} { error "linking the model gave:\n$warnings" }

# References
set file [open $work/reference_$corner.txt]
set references [split [string trim [read $file]] \n]
close $file

# Constraints
# Clocks, and the budgets and loads of the reference ports, as the model's
# session held them, which was without drivers and derates.
set ports [lsort -unique [lmap reference $references { lindex $reference 2 }]]
set file [open $work/model_$corner.sdc]
set constraints {}
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock) } $line]} {
        lappend constraints $line
    } elseif {[regexp {^(set_input_delay|set_output_delay|set_load) .*\[get_ports \{([^\}]+)\}\]$} $line -> command port]
              && $port in $ports} {
        lappend constraints $line
    }
}
close $file
sta::redirect_string_begin
foreach line $constraints { eval $line }
set warnings [sta::redirect_string_end]
if {$warnings ne ""} { error "constraining the wrapper gave:\n$warnings" }

# Setup from a data input and to an output, and hold from a data input, must
# match. Hold to an output is shown only: the model gives each output one
# table, which serves hold as well, so there it reads better than the flat
# block by the spread of the paths to that output.
set failed 0
set asserted {{input max} {input min} {output max}}
if {[lsort [lmap reference $references { lrange $reference 0 1 }]] ne [lsort [concat $asserted {{output min}}]]} {
    error "reference_$corner.txt holds [llength $references] paths instead of the four expected"
}
puts [format "%-6s %-4s %-14s %9s %9s %8s %9s" path side port flat model diff "with OCV"]
foreach reference $references {
    lassign $reference kind side name flat derated
    set direction [expr {$kind eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $direction [get_ports $name] -path_delay $side -sort_by_slack]
    if {![llength $ends]} {
        puts "$kind $name: the model has no $side path"
        set failed 1
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set diff [expr {$slack - $flat}]
    if {[list $kind $side] ni $asserted} {
        set verdict "shown only"
    } elseif {abs($diff) <= $tolerance} {
        set verdict ok
    } else {
        set verdict FAIL
        set failed 1
    }
    puts [format "%-6s %-4s %-14s %9.3f %9.3f %8.3f %9.3f  %s" $kind $side $name $flat $slack $diff $derated $verdict]
}
if {$failed} {
    puts "check_lib: FAIL at $corner (tolerance $tolerance ps)"
    exit 1
}
puts "check_lib: PASS at $corner (tolerance $tolerance ps)"
