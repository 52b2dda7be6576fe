# Clock arrival at the registers of each clock tree, in one view of a database
#
#   signoff   sign-off's libraries, one corner a session, parasitics from SPEF
#   estimate  the flow's libraries and corners, parasitics from a new global
#             route, as the routing stage sees the database
#
#   VIEW=signoff DB=6_final.odb SPEF=FF.spef CORNER=FF OUT=x.tsv
#   VIEW=estimate DB=5_1_grt.odb OUT=y.tsv
#       openroad -no_init -exit scripts/report_tree_arrivals.tcl
#
# Each row: tree, corner, register count, mean, minimum and maximum arrival,
# and the mean less the free clk tree's mean (ps).

foreach name {VIEW DB OUT} {
    if {![info exists ::env($name)]} {
        error "report_tree_arrivals.tcl: $name is not set"
    }
}
set view $::env(VIEW)

switch $view {
    signoff {
        source flow/eco_report.tcl
        set corners [list $::env(CORNER)]
        read_timing_view $::env(DB) $::env(SPEF) func
    }
    estimate {
        source scripts/flow_view.tcl
        read_flow_view $::env(DB) func
        set corners {slow fast}
    }
    default {
        error "report_tree_arrivals.tcl: VIEW is signoff or estimate, not $view"
    }
}
set_cmd_units -time ps -capacitance fF
source flow/clock_trees.tcl

# Arrivals by tree
# The latencies come from the port budgets' own measure, midway between the
# early and late arrival of each register's active edge.
set arrivals [dict create]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $latencies {
    dict for {pin by_corner} $pins {
        set tree [lindex [clock_source $pin] 1]
        dict for {corner time} $by_corner {
            dict lappend arrivals [list $tree $corner] [expr {$time * 1e12}]
        }
    }
}
set registers [llength [all_registers -edge_triggered -clock_pins]]
set measured [tcl::mathop::+ 0 {*}[lmap {clock pins} $latencies {dict size $pins}]]
puts "report_tree_arrivals.tcl: $measured of $registers register clock pins measured"
if {[llength [lsearch -all -index 0 [dict keys $arrivals] free:clk]] == 0} {
    error "report_tree_arrivals.tcl: no register on the free clk tree"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set stream [open $::env(OUT).part w]
puts $stream "# view $view, database $::env(DB)"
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
file rename -force $::env(OUT).part $::env(OUT)
puts "report_tree_arrivals.tcl: [dict size $arrivals] rows written to $::env(OUT)"
