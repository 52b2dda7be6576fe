# Hold inside the macros, each timed alone or flat in a top that holds both,
# in one mode at one corner: one session of flow/handoff/flat_timing.sh
#   CORNER=FF MODE=func TOP=xpc_pair NETLISTS="..." SPEFS="u_xpc=xpc.spef ... top.spef"
#   CLOCK_DRIVE=cell|PS HOLD_UNCERTAINTY=8 OUT=file.tsv sta -exit flow/handoff/flat_timing.tcl
#
# The constraints are the block's own in both cases: its clocks, uncertainty,
# propagated clock, on-chip variation and, in func, scan_en held low. No port
# gets a budget, so every timed path starts and ends inside one macro. In
# the top each macro pin has a port of its own, and every clk or aclk port
# carries the one clock of that name. The clock ports are driven by the
# block's port driver (CLOCK_DRIVE=cell) or get a fixed transition in ps.
# The top's parasitics (flow/handoff/flat_top.py) give each top net the RC of
# the macro's port net; without them (PARASITICS=bare) those nets are ideal.

source flow/handoff/libraries.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set drive $::env(CLOCK_DRIVE)
set uncertainty $::env(HOLD_UNCERTAINTY)

read_corner_libraries $corner
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
if {![link_design $top]} { error "flat_timing: linking $top failed" }

# Parasitics: PATH=FILE reads FILE for the instance PATH, FILE alone for the
# top. The instances timed are those read with a path, or the top alone.
set instances {}
foreach entry $::env(SPEFS) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> path file]} {
        read_spef -path $path $file
        lappend instances $path
    } else {
        read_spef $entry
    }
}
if {![llength $::env(SPEFS)]} { error "flat_timing: no parasitics given" }
if {![llength $instances]} { set instances [list ""] }

# Clocks of the mode, as in the block's constraints
set clk_ports [get_ports -quiet {clk *__clk}]
set aclk_ports [get_ports -quiet {aclk *__aclk}]
if {[llength $clk_ports] != [llength $instances] || [llength $aclk_ports] != [llength $instances]} {
    error "flat_timing: [llength $clk_ports] clk and [llength $aclk_ports] aclk ports for [llength $instances] macros"
}
switch $mode {
    func {
        create_clock -name clk -period 889 -waveform {0 444.5} $clk_ports
        create_clock -name aclk -period 1778 -waveform {0 889} $aclk_ports
    }
    shift {
        create_clock -name clk -period 10000 -waveform {0 5000} $clk_ports
        create_clock -name aclk -period 10000 -waveform {0 5000} $aclk_ports
    }
    default { error "flat_timing: unknown mode $mode" }
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold $uncertainty [all_clocks]
set_propagated_clock [all_clocks]
source constraints/handoff/derates.sdc
set scan_enables [get_ports -quiet {scan_en *__scan_en}]
if {![llength $scan_enables]} { error "flat_timing: no scan_en port in $top" }
if {$mode eq "func"} {
    set_case_analysis 0 $scan_enables
}
if {$drive eq "cell"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $clk_ports $aclk_ports]
} elseif {[string is double -strict $drive]} {
    set_input_transition $drive [concat $clk_ports $aclk_ports]
} else {
    error "flat_timing: CLOCK_DRIVE is neither cell nor a transition in ps: $drive"
}
# The outside wire and receiver of every pin, inputs too, as in the block's
# constraints
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Worst hold path of each instance
# Paths come sorted by slack; more are taken until every instance has one.
set remaining $instances
set worst [dict create]
for {set count 100} {[llength $remaining] && $count <= 1000000} {set count [expr {$count * 10}]} {
    set ends [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        set endpoint [get_full_name [$path_end pin]]
        set start [get_property $path_end startpoint]
        if {[$start is_top_level_port]} {
            error "flat_timing: a hold path starts at the port [get_full_name $start], which has no budget"
        }
        foreach instance $remaining {
            if {$instance eq "" || [string first "$instance/" $endpoint] == 0} {
                dict set worst $instance [list [$path_end slack] [get_full_name $start] $endpoint]
                set remaining [lsearch -all -inline -not -exact $remaining $instance]
                break
            }
        }
    }
    if {[llength $ends] < $count} break
}
if {[llength $remaining]} { error "flat_timing: no hold path found in [join $remaining {, }]" }

set file [open $::env(OUT).part w]
foreach instance $instances {
    lassign [dict get $worst $instance] slack start endpoint
    set macro [expr {$instance eq "" ? $top : [string range $instance 2 end]}]
    # The timer's unit is the second; the table's is the picosecond.
    puts $file [join [list $macro $top $mode $corner $drive $::env(PARASITICS) $uncertainty [format %.2f [expr {$slack * 1e12}]] $start $endpoint] \t]
}
close $file
file rename -force $::env(OUT).part $::env(OUT)
puts "flat_timing: $top $mode $corner drive $drive $::env(PARASITICS): [join [lmap i $instances { format {%s %.2f ps} [expr {$i eq {} ? $top : $i}] [expr {[lindex [dict get $worst $i] 0] * 1e12}] }] {, }]"
