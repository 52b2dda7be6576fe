# Hold endpoints at FF, with the clock arrivals and data-path delay of each,
# in one of three views of a database:
#
#   signoff   sign-off's view: SS/TT/FF libraries with its clock-gate arcs,
#             one corner loaded, parasitics from SPEF (flow/eco_report.tcl)
#   flow      the flow's view: its libraries and slow/fast corners
#             (flow/common.tcl), parasitics from SPEF
#   estimate  the flow's view with parasitics from a new global route, as
#             the routing stage times the database before detailed routing
#
#   VIEW=signoff DB=6_final.odb SPEF=FF.spef OUT=x.tsv [MODE=func] [SLACK=15]
#   VIEW=estimate DB=5_1_grt.odb ENDPOINTS=x.tsv OUT=y.tsv
#       openroad -no_init -exit scripts/report_hold_correlation.tcl
#
# CLOCK_CAPS=file also lists the wire capacitance of every clock net.
#
# Without ENDPOINTS the session lists every endpoint under SLACK ps (hold, FF);
# with it, it reports the endpoints in the first column of that file. Each
# row: endpoint, startpoint, slack, launch clock arrival, capture clock
# arrival, data-path delay, hold requirement less the capture arrival (library
# hold time, uncertainty and pessimism removal), launch leaf net and tree,
# capture leaf net and tree. Times in ps.

foreach name {VIEW DB OUT} {
    if {![info exists ::env($name)]} {
        error "report_hold_correlation.tcl: $name is not set"
    }
}
set view $::env(VIEW)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set slack_limit [expr {[info exists ::env(SLACK)] ? $::env(SLACK) : 15}]

switch $view {
    signoff {
        source flow/eco_report.tcl
        set corners {FF}
        read_timing_view $::env(DB) $::env(SPEF) $mode
        set corner FF
    }
    flow - estimate {
        source scripts/flow_view.tcl
        read_flow_view $::env(DB) $mode [expr {$view eq "flow" ? $::env(SPEF) : ""}]
        set corner fast
    }
    default {
        error "report_hold_correlation.tcl: VIEW is signoff, flow or estimate, not $view"
    }
}
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]

source flow/clock_trees.tcl

proc row {path_end} {
    set start [get_property $path_end startpoint]
    set end [$path_end pin]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    # The launch clock pin: the startpoint of a register-to-register path
    if {$start eq "NULL" || $start eq ""} {
        error "report_hold_correlation.tcl: no startpoint for [get_full_name $end]"
    }
    set start_name [get_full_name $start]
    if {[$start is_top_level_port]} {
        lassign [list - "port:$start_name" 0] launch_leaf launch_tree launch
    } else {
        if {[get_property $start direction] eq "output"} {
            set start_clock [lindex [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"] 0]
        } else {
            set start_clock $start
        }
        lassign [clock_source $start_clock] launch_leaf launch_tree
        set vertex [lindex [$start_clock vertices] 0]
        set launch [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] * 1e12}]
    }
    set end_cell [get_cells -of_objects $end]
    set end_clock [lindex [get_pins -quiet -of_objects $end_cell -filter "is_clock"] 0]
    if {$end_clock ne ""} {
        lassign [clock_source $end_clock] capture_leaf capture_tree
    } else {
        lassign {- -} capture_leaf capture_tree
    }
    format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s\t%s" \
        [get_full_name $end] $start_name [expr {[$path_end slack] * 1e12}] $launch $capture \
        [expr {$arrival - $launch}] [expr {$required - $capture}] \
        $launch_leaf $launch_tree $capture_leaf $capture_tree
}

set rows {}
if {[info exists ::env(ENDPOINTS)]} {
    set stream [open $::env(ENDPOINTS)]
    set wanted {}
    foreach line [split [read $stream] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend wanted [lindex [split $line \t] 0]
    }
    close $stream
    foreach name $wanted {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            error "report_hold_correlation.tcl: endpoint $name is not in $::env(DB)"
        }
        set ends [sta::find_timing_paths -path_delay min -corner $corner -to $pin \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            error "report_hold_correlation.tcl: no hold path to $name"
        }
        lappend rows [row [lindex $ends 0]]
    }
} else {
    foreach path_end [sta::find_timing_paths -path_delay min -corner $corner -slack_max $slack_limit \
            -group_path_count 100000 -endpoint_path_count 1] {
        lappend rows [row $path_end]
    }
}

# Wire capacitance of every clock net, by the tree that it belongs to
if {[info exists ::env(CLOCK_CAPS)]} {
    set scene [sta::find_scene $corner]
    set caps [open $::env(CLOCK_CAPS).part w]
    puts $caps "# view $view, corner $corner, database $::env(DB)"
    puts $caps "# net\ttree\twire_capacitance_fF"
    foreach db_net [$block getNets] {
        if {[$db_net getSigType] ne "CLOCK"} continue
        set net [get_nets -quiet [$db_net getName]]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $net] == 0 || [llength $loads] == 0} continue
        set tree [lindex [clock_source [lindex $loads 0]] 1]
        puts $caps [format "%s\t%s\t%.3f" [$db_net getName] $tree [expr {[$net wire_capacitance $scene max] * 1e15}]]
    }
    close $caps
    file rename -force $::env(CLOCK_CAPS).part $::env(CLOCK_CAPS)
}

set stream [open $::env(OUT).part w]
puts $stream "# view $view, mode $mode, corner $corner, database $::env(DB)"
puts $stream "# endpoint\tstartpoint\tslack\tlaunch_clock\tcapture_clock\tdata_path\thold_requirement\tlaunch_leaf\tlaunch_tree\tcapture_leaf\tcapture_tree"
foreach line $rows {
    puts $stream $line
}
close $stream
file rename -force $::env(OUT).part $::env(OUT)
puts "report_hold_correlation.tcl: [llength $rows] endpoints written to $::env(OUT)"
