# Placed timing in the functional mode at both corners, and the worst
# endpoint of each unit
#   DB=build/flow/3_place_repair.odb openroad -no_init -exit scripts/report_timing.tcl
#
# Clocks are ideal before the tree, so hold figures are indicative only.

source flow/common.tcl
read_db $::env(DB)
read_sdc constraints/func.sdc
set_parasitics
estimate_parasitics -placement

foreach corner {slow fast} {
    puts [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Unit of an endpoint: the first level of its instance name
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![regsub {/[^/]*$} $name {} instance]} {
        return top
    }
    if {[regexp {^([^./]+)[./]} $instance -> unit]} {
        return $unit
    }
    return top
}

set worst [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    set unit [unit_of $pin]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $pin]
    }
}
puts "\nworst setup path by unit of its endpoint, either corner"
puts [format "%-16s %9s  %s" unit slack_ps "startpoint -> endpoint"]
set rows {}
dict for {unit value} $worst {
    lappend rows [list $unit {*}$value]
}
foreach row [lsort -real -index 1 $rows] {
    lassign $row unit slack endpoint
    set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts [format "%-16s %9.1f  %s -> %s" $unit $slack $startpoint [get_full_name $endpoint]]
}

puts ""
report_checks -path_delay max -corner slow -path_group clk -format full -digits 1
