# Hold endpoints at FF, or setup endpoints at SS, with the clock arrivals and
# data-path delay of each, in one of four views of a database:
#
#   signoff   sign-off's view: SS/TT/FF libraries with its clock-gate arcs,
#             one corner loaded, parasitics from SPEF (flow/eco_report.tcl)
#   flow      the flow's view: its libraries and slow/fast corners
#             (flow/common.tcl), parasitics from SPEF
#   estimate  the flow's view with parasitics from a new global route, as
#             the routing stage times the database before detailed routing
#   stage     the routing stage's own view, setup only: flow/route_global.tcl
#             runs again on XPC_BUILD/4_cts.odb (DB) and writes its
#             5_1_grt.odb there
#
# GLOBAL_ROUTE_RC=platform times the estimate and stage views with the
# platform's M2 and M3 values instead of the stage's correction.
#
#   VIEW=signoff DB=6_final.odb SPEF=FF.spef OUT=x.tsv [MODE=func] [SLACK=15]
#   VIEW=estimate DB=5_1_grt.odb ENDPOINTS=x.tsv OUT=y.tsv
#   VIEW=stage XPC_BUILD=dir DB=dir/4_cts.odb ENDPOINTS=x.tsv OUT=z.tsv
#       openroad -no_init -exit scripts/report_hold_correlation.tcl
#
# CHECK=setup times setup at SS instead of hold at FF. CLOCK_CAPS=file also
# lists the wire capacitance of every clock net. STAGES=file lists every
# stage of each data path, and NETS=file the wire capacitance, routed length
# by layer and via count of every net on those paths (detailed routes with a
# SPEF, global routes without).
#
# Without ENDPOINTS the session lists every endpoint under SLACK ps; with it,
# it reports the endpoints in the first column of that file. WORST=n adds the
# view's own n worst endpoints to either. Each row: endpoint, startpoint,
# slack, launch clock arrival, capture clock arrival, data-path delay,
# required time less the capture arrival (library hold or setup time,
# uncertainty, pessimism removal and for setup the period), launch leaf net
# and tree, capture leaf net and tree. Times in ps.

foreach name {VIEW DB OUT} {
    if {![info exists ::env($name)]} {
        error "report_hold_correlation.tcl: $name is not set"
    }
}
set view $::env(VIEW)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set slack_limit [expr {[info exists ::env(SLACK)] ? $::env(SLACK) : 15}]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "hold"}]
switch $check {
    hold { lassign {min FF fast} side signoff_corner flow_corner }
    setup { lassign {max SS slow} side signoff_corner flow_corner }
    default { error "report_hold_correlation.tcl: CHECK is hold or setup, not $check" }
}

switch $view {
    signoff {
        source flow/eco_report.tcl
        set corners [list $signoff_corner]
        read_timing_view $::env(DB) $::env(SPEF) $mode
        set corner $signoff_corner
    }
    flow - estimate {
        source scripts/flow_view.tcl
        read_flow_view $::env(DB) $mode [expr {$view eq "flow" ? $::env(SPEF) : ""}]
        set corner $flow_corner
    }
    stage {
        # The stage keeps the routes of the nets that repair did not touch
        # from its first global route, so a new route of its 5_1_grt.odb can
        # read some paths tens of picoseconds apart from what it repaired on.
        # Its hold checks carry the flow-only margins, so it times setup only.
        if {$check ne "setup" || $mode ne "func" || ![info exists ::env(XPC_BUILD)]
                || [file normalize $::env(DB)] ne [file normalize $::env(XPC_BUILD)/4_cts.odb]} {
            error "report_hold_correlation.tcl: VIEW=stage times setup in the functional mode of XPC_BUILD/4_cts.odb"
        }
        source flow/route_global.tcl
        if {[info exists ::env(GLOBAL_ROUTE_RC)] && $::env(GLOBAL_ROUTE_RC) eq "platform"} {
            set_parasitics
            estimate_parasitics -global_routing
        }
        set corner $flow_corner
    }
    default {
        error "report_hold_correlation.tcl: VIEW is signoff, flow, estimate or stage, not $view"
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
        set launch [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise $::side] arrival] * 1e12}]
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

# The stages of one endpoint's data path, from the timing report: each pin
# that drives a net gives the cell delay (or a port's drive) and the load, the
# pin after it the wire delay and the slew. The report's pins are matched one
# for one with the path's own, whose names are escaped as the database's.
proc stages {path_end} {
    set pin [$path_end pin]
    set path_pins [lreverse [[$path_end path] pins]]
    sta::redirect_string_begin
    report_checks -path_delay $::side -corner $::corner -to $pin -format full -fields {input_pins cap slew net} -digits 3
    set lines [split [sta::redirect_string_end] \n]
    set last [lsearch -regexp $lines {data arrival time}]
    set first [lindex [lsearch -all -regexp [lrange $lines 0 $last] {clock network delay|input external delay}] end]
    if {$first eq "" || $last < $first} {
        error "report_hold_correlation.tcl: cannot read the path to [get_full_name $pin]"
    }
    set points {}
    for {set index [expr {$first + 1}]} {$index < $last} {incr index} {
        set tokens [regexp -all -inline {\S+} [lindex $lines $index]]
        if {[lindex $tokens end] eq "(net)"} {
            lset points end 0 1
            continue
        }
        if {[llength $tokens] < 5 || [lindex $tokens end-2] ni {^ v}
                || ![string match (*) [lindex $tokens end]]} {
            error "report_hold_correlation.tcl: cannot read line of the path to [get_full_name $pin]: [lindex $lines $index]"
        }
        set numbers [lrange $tokens 0 end-3]
        # drives a net, cell or wire delay, load (fF), slew (ps), pin
        lappend points [list 0 [lindex $numbers end-1] \
            [expr {[llength $numbers] == 4 ? [lindex $numbers 0] : 0}] \
            [expr {[llength $numbers] >= 3 ? [lindex $numbers end-2] : 0}] [lindex $tokens end-1]]
    }
    # The path's pins begin with the launch clock's tree.
    set path_pins [lrange $path_pins end-[expr {[llength $points] - 1}] end]
    foreach point $points path_pin $path_pins {
        if {$path_pin eq "" || [lindex $point 4] ne [get_full_name $path_pin]} {
            error "report_hold_correlation.tcl: the report's path to [get_full_name $pin] does not follow its pins at [lindex $point 4]"
        }
    }
    set found {}
    set driver {}
    foreach point $points path_pin $path_pins {
        lassign $point drives delay cap slew
        if {$drives} {
            set net [$path_pin net]
            if {$net eq "NULL" && [$path_pin is_top_level_port]} {
                set net [[$path_pin term] net]
            }
            if {$net eq "NULL"} {
                error "report_hold_correlation.tcl: no net on [get_full_name $path_pin]"
            }
            set driver [list [get_full_name $path_pin] [get_full_name $net] $delay $cap]
            lappend ::path_nets $net
        } elseif {[llength $driver]} {
            lassign $driver driver_name net_name cell_delay load
            lappend found [join [list [get_full_name $pin] $driver_name $net_name $cell_delay $load \
                $delay $slew [get_full_name $path_pin]] \t]
            set driver {}
        }
    }
    return $found
}

set rows {}
set stage_rows {}
set pins {}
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
        lappend pins $pin
    }
}
set chosen [dict create]
foreach pin $pins {
    dict set chosen [get_full_name $pin] $pin
}
set queries {}
set worst [expr {[info exists ::env(WORST)] ? $::env(WORST) : 0}]
if {$worst > 0} {
    lappend queries [list 1e30 $worst]
}
if {![info exists ::env(ENDPOINTS)]} {
    lappend queries [list $slack_limit 100000]
}
foreach query $queries {
    lassign $query slack_max count
    set found [sta::find_timing_paths -path_delay $side -corner $corner -slack_max $slack_max \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $found 0 [expr {$count - 1}]] {
        set name [get_full_name [$path_end pin]]
        if {![dict exists $chosen $name]} {
            dict set chosen $name [$path_end pin]
        }
    }
}

set path_nets {}
foreach pin [dict values $chosen] {
    set ends [sta::find_timing_paths -path_delay $side -corner $corner -to $pin \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "report_hold_correlation.tcl: no $check path to [get_full_name $pin]"
    }
    lappend rows [row [lindex $ends 0]]
    if {[info exists ::env(STAGES)]} {
        lappend stage_rows {*}[stages [lindex $ends 0]]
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
puts $stream "# view $view, check $check, mode $mode, corner $corner, database $::env(DB)"
puts $stream "# endpoint\tstartpoint\tslack\tlaunch_clock\tcapture_clock\tdata_path\trequirement\tlaunch_leaf\tlaunch_tree\tcapture_leaf\tcapture_tree"
foreach line $rows {
    puts $stream $line
}
close $stream

if {[info exists ::env(STAGES)]} {
    set stream [open $::env(STAGES).part w]
    puts $stream "# view $view, check $check, corner $corner, database $::env(DB)"
    puts $stream "# endpoint\tdriver\tnet\tcell_delay\tload_fF\twire_delay\tslew\tload_pin"
    foreach line $stage_rows {
        puts $stream $line
    }
    close $stream
    file rename -force $::env(STAGES).part $::env(STAGES)
}

# Nets of the data paths: capacitance first, then lengths
# report_wire_length looks nets up by name and misreads escaped hierarchy, so
# each net gets a plain name in this session first.
if {[info exists ::env(NETS)]} {
    set scene [sta::find_scene $corner]
    set records [dict create]
    foreach net $path_nets {
        set name [get_full_name $net]
        if {[dict exists $records $name]} continue
        set db_net [sta::sta_to_db_net $net]
        set capacitance [expr {[$net wire_capacitance $scene max] * 1e15}]
        dict set records $name [list $db_net [format %.3f $capacitance] [llength [$db_net getITerms]]]
    }
    set index 0
    set plain_names {}
    foreach name [dict keys $records] {
        set plain path_net_[incr index]
        [lindex [dict get $records $name] 0] rename $plain
        lappend plain_names $plain
    }
    set source [expr {$view in {estimate stage} ? "-global_route" : "-detailed_route"}]
    report_wire_length -net $plain_names $source -verbose -file $::env(NETS).lengths
    set stream [open $::env(NETS).lengths]
    set header [gets $stream]
    set columns [list #vias {*}[lmap layer {M2 M3 M4 M5 M6 M7} {string cat $layer _wl}]]
    set positions [lmap column $columns {lsearch $header $column}]
    if {-1 in $positions} {
        error "report_hold_correlation.tcl: unexpected columns in $::env(NETS).lengths: $header"
    }
    set lengths [dict create]
    while {[gets $stream line] >= 0} {
        set fields [split [string trim $line] " "]
        dict set lengths [lindex $fields 1] [lmap position $positions {lindex $fields $position}]
    }
    close $stream
    file delete $::env(NETS).lengths
    set stream [open $::env(NETS).part w]
    puts $stream "# view $view, corner $corner, database $::env(DB), lengths $source"
    puts $stream "# net\tpins\twire_capacitance_fF\tvias\tM2\tM3\tM4\tM5\tM6\tM7"
    set index 0
    foreach name [dict keys $records] {
        set plain path_net_[incr index]
        if {![dict exists $lengths $plain]} {
            error "report_hold_correlation.tcl: no length for net $name"
        }
        lassign [dict get $records $name] db_net capacitance pin_count
        puts $stream [join [list $name $pin_count $capacitance {*}[dict get $lengths $plain]] \t]
    }
    close $stream
    file rename -force $::env(NETS).part $::env(NETS)
}

file rename -force $::env(OUT).part $::env(OUT)
puts "report_hold_correlation.tcl: [llength $rows] endpoints written to $::env(OUT)"
