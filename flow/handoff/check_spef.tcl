# Read-back of the SPEF on the netlist
#   MACRO=xpc SPEF=... NETLIST=... sta -exit flow/handoff/check_spef.tcl

source flow/handoff/libraries.tcl
suppress_msg 1212
read_corner_libraries TT
read_verilog $::env(NETLIST)
link_design $::env(MACRO)

# The design in the header is the macro
set file [open $::env(SPEF)]
set header [read $file 2000]
close $file
if {![regexp -line {^\*DESIGN "([^"]*)"$} $header -> design] || $design ne $::env(MACRO)} {
    puts "check_spef: FAIL (the header names no design $::env(MACRO))"
    exit 1
}

sta::redirect_string_begin
read_spef $::env(SPEF)
set warnings [sta::redirect_string_end]
set failed 0
foreach line [split [string trim $warnings] \n] {
    if {$line ne ""} { puts "FAIL: read_spef: $line"; set failed 1 }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $report -> partial]} {
    error "cannot read report_parasitic_annotation:\n$report"
}

# A driver left out is a fault only if its net has a load: unread inputs,
# dummy clock loads and unused outputs have no wire to extract.
set listed 0
set loaded {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {\\ {}} $name]] }
    if {$pin eq "NULL"} { error "no pin $name in the netlist" }
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
    }
    if {$loads} { lappend loaded "$name ($loads loads)" }
}
if {$listed != $unannotated + $partial} { error "the report lists $listed drivers and counts [expr {$unannotated + $partial}]" }

set nets [llength [get_nets *]]
puts "spef: $nets nets, $unannotated drivers without parasitics and $partial partly annotated;\
      [llength $loaded] of them drive a load"
foreach name [lrange $loaded 0 19] { puts "FAIL: not annotated: $name" }
if {$failed || [llength $loaded] || $partial} {
    puts "check_spef: FAIL"
    exit 1
}
puts "check_spef: PASS"
