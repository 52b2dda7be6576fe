# Hold buffers of a database by endpoint and clock tree, with the hold slack
# at FF that each endpoint would have without its buffers and margins
#   DB=build/flow/5_1_grt.odb OUT=build/x/hold_endpoints.tsv
#       openroad -no_init -exit scripts/report_hold_endpoints.tcl
#
# The buffers are found and classed as scripts/report_hold_buffers.tcl does.
# They are then removed in memory (the database is not written), the design
# is routed globally again with the routing stage's settings and timed with
# the SDC alone, without the flow-only margins of flow/hold_margins.tcl. Each
# row gives one buffer, its class, launch and capture tree, the worst hold
# path through its loads at FF and that path's clock latencies. A second
# file, OUT with .trees.tsv, gives the mean clock arrival of every tree.

foreach name {DB OUT} {
    if {![info exists ::env($name)]} {
        error "report_hold_endpoints.tcl: $name is not set"
    }
}
source scripts/flow_view.tcl
source flow/netlist_walk.tcl
source scripts/hold_paths.tcl
read_db $::env(DB)
set ::clock_tree_built 1
set_parasitics
set_global_route_rc
set_layers
read_constraints func
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]

# Clock pin of a register, clock gate or macro
proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return [$inst findITerm CLK]
}

# Clock group: the clock gate or clock port above a clock pin
proc clock_group {inst} {
    set clock [clock_iterm $inst]
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    set net [$clock getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[pin_of $driver in] getNet]
    }
    return unknown
}

proc is_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# Design unit of an instance: its hierarchy less the cell's own name
proc unit_of {name} {
    set parts [split $name /]
    if {[llength $parts] < 2} {
        return top
    }
    return [join [lrange $parts 0 end-1] /]
}

# Buffers and their loads
set records {}
set named_registers 0
set wanted [dict create]
foreach inst [$block getInsts] {
    if {![string match hold* [lindex [split [$inst getName] /] end]]} continue
    # Registers such as u_lms/hold_word[5] share the prefix.
    if {![is_repeater $inst]} {
        incr named_registers
        continue
    }
    dict set wanted [$inst getName] 1
    set launch [launch_of [[pin_of $inst in] getNet]]
    if {$launch eq "port"} {
        set launch_name port
        set launch_group port
    } else {
        set launch_inst [$launch getInst]
        set launch_name [$launch_inst getName]
        set launch_group [expr {[is_register $launch_inst] ? [clock_group $launch_inst] : "logic"}]
    }
    set kinds {}
    set capture_groups {}
    set load_pins {}
    foreach load [loads_of [[pin_of $inst out] getNet]] {
        if {$load eq "port"} {
            set kind "output port"
            set group port
        } else {
            set load_inst [$load getInst]
            set pin [[$load getMTerm] getName]
            set group [clock_group $load_inst]
            if {[[$load_inst getMaster] isBlock]} {
                set kind "SRAM input"
            } elseif {[is_register $load_inst] && $pin eq "SI"} {
                set kind "scan input"
            } elseif {[is_register $load_inst] && $pin eq "SE"} {
                set kind "scan enable"
            } elseif {[is_register $load_inst] && $pin eq "D"} {
                if {$launch eq "port"} {
                    set kind "register input from a port"
                } elseif {[is_register [$launch getInst]]} {
                    if {$launch_group eq $group} {
                        set kind "register to register, one clock group"
                    } elseif {"aclk" in [list $launch_group $group]} {
                        set kind "register to register, between clk and aclk"
                    } else {
                        set kind "register to register, between clock groups"
                    }
                } else {
                    set kind "register input through logic"
                }
            } else {
                set kind "logic or clock-gate input"
                set group [expr {[is_gate $load_inst] ? "gate:[$load_inst getName]" : "logic"}]
            }
            dict set wanted [$load_inst getName] 1
            set is_end [expr {$kind ne "logic or clock-gate input" || [is_gate $load_inst]}]
            lappend load_pins [list [$load_inst getName] $pin $is_end]
        }
        if {$kind ni $kinds} {
            lappend kinds $kind
        }
        if {$group ni $capture_groups} {
            lappend capture_groups $group
        }
    }
    lappend records [list [$inst getName] [join [lsort $kinds] " + "] $launch_name $launch_group \
        [join $capture_groups ,] $load_pins]
}
puts "report_hold_endpoints.tcl: [llength $records] hold buffers, $named_registers other cells named hold*"

# Timer objects of the buffers and loads
# Escaped names are not found again by get_pins, so cells are matched by
# their database names.
set cells [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $wanted $name]} {
        dict set cells $name $cell
    }
}
set hold_cells {}
foreach record $records {
    lappend hold_cells [dict get $cells [lindex $record 0]]
}

# Without the buffers, routed again
remove_buffers {*}$hold_cells
set left 0
foreach inst [$block getInsts] {
    if {[string match hold* [lindex [split [$inst getName] /] end]] && [is_repeater $inst]} {
        incr left
    }
}
puts "report_hold_endpoints.tcl: $left hold buffers left after removal"
if {$left > 0.02 * [llength $hold_cells]} {
    error "report_hold_endpoints.tcl: $left hold buffers were not removed"
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing

# Tree arrivals at both corners
source flow/clock_trees.tcl
set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin by_corner} $pins {
        set tree [lindex [clock_source $pin] 1]
        dict for {corner time} $by_corner {
            dict lappend arrivals [list $tree $corner] [expr {$time * 1e12}]
        }
    }
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set stream [open $::env(OUT).trees.tsv w]
puts $stream "# tree\tcorner\tregisters\tmean\tmin\tmax\tmean_less_free_clk"
foreach key [lsort [dict keys $arrivals]] {
    lassign $key tree corner
    set values [dict get $arrivals $key]
    set free [mean [dict get $arrivals [list free:clk $corner]]]
    puts $stream [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%+.1f" $tree $corner [llength $values] \
        [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[mean $values] - $free}]]
}
close $stream

# Worst hold path at FF through each load
proc worst_path {cell pin_name is_end} {
    set pin [get_pins -of_objects $cell -filter "name == $pin_name"]
    if {$is_end} {
        set ends [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay min -scenes fast -through $pin -group_path_count 1]
    }
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [expr {[get_property $end slack]}]
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[catch {expr {[$end source_clk_latency] * 1e12}} launch_latency]} {
        puts "source_clk_latency: $launch_latency"
        set launch_latency NA
    }
    if {[catch {expr {[$end target_clk_delay] * 1e12}} capture_latency]} {
        puts "target_clk_delay: $capture_latency"
        set capture_latency NA
    }
    return [list $slack $start $endpoint $launch_latency $capture_latency]
}

set stream [open $::env(OUT).part w]
puts $stream "buffer\tclass\tlauncher\tlaunch_tree\tcapture_trees\tloads\tfirst_load\tslack_ff\tstartpoint\tendpoint\tlaunch_latency\tcapture_latency"
set missing 0
foreach record $records {
    lassign $record buffer kind launcher launch_group capture_groups load_pins
    set worst {}
    foreach load $load_pins {
        lassign $load name pin is_end
        set cell [dict get $cells $name]
        if {[catch {worst_path $cell $pin $is_end} path]} {
            puts "worst_path $name/$pin: $path"
            continue
        }
        if {[llength $path] == 0} continue
        if {[llength $worst] == 0 || [lindex $path 0] < [lindex $worst 0]} {
            set worst $path
        }
    }
    if {[llength $worst] == 0} {
        incr missing
        set worst {NA NA NA NA NA}
    } else {
        foreach index {0 3 4} {
            if {[string is double -strict [lindex $worst $index]]} {
                lset worst $index [format %.2f [lindex $worst $index]]
            }
        }
    }
    set first [join [lrange [lindex $load_pins 0] 0 1] /]
    puts $stream [join [list $buffer $kind $launcher $launch_group $capture_groups \
        [llength $load_pins] $first {*}$worst] \t]
}
close $stream
file rename -force $::env(OUT).part $::env(OUT)
puts "report_hold_endpoints.tcl: [llength $records] rows written to $::env(OUT), $missing without a timed path"
