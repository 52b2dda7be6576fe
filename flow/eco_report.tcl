# Sign-off's timing view of a routed database, and its report
#   ECO_DB=build/flow/5_3_eco.odb ECO_MODE=shift ECO_TAG=after openroad -exit flow/eco_report.tcl
# Without ECO_MODE the session only extracts the database's parasitics.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(XPC_BUILD)] ? $::env(XPC_BUILD) : "build/flow"}]
set eco_dir $build_dir/eco
set report_dir $build_dir/reports
set macro_names {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_32x46}
set corners {SS TT FF}

# Clock-pin slew target at TT (ps). Sign-off's limit is 60 ps, and the flow
# repairs to 55 ps so that the extracted tree keeps a margin.
set clock_slew_limit 55

suppress_message STA 1212

# Clock gate views
# The kit's ICG puts a when condition on its falling arc, which disables the
# default arc once ENA or SE is held at 1, so the registers behind a gate
# would go unclocked in shift mode. Sign-off times them with that condition
# removed, and the copies here do the same.
proc clock_gate_lib {vt corner} {
    global lib_dir eco_dir
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set copy $eco_dir/lib/$name
    if {![file exists $copy]} {
        set stream [open $lib_dir/$name]
        set text [read $stream]
        close $stream
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
            error "$name: no clock gate arc with the ENA/SE condition"
        }
        file mkdir $eco_dir/lib
        set stream [open $copy.part w]
        puts -nonewline $stream $text
        close $stream
        file rename -force $copy.part $copy
    }
    return $copy
}

# Parasitics as sign-off extracts them
# The extraction rules hold no via resistance, so the cut layers get
# sign-off's values (ohm a cut) first. Extraction drops the router's patches,
# so this session never writes the database.
proc extract_to_spef {db spef} {
    global platform_dir
    read_db $db
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file mkdir [file dirname $spef]
    write_spef $spef.part
    file rename -force $spef.part $spef
}

# Libraries, database, parasitics and one mode's constraints
# The macros have a typical view only, which stands in at every corner.
proc read_timing_view {db spef mode} {
    global lib_dir corners macro_names
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner [clock_gate_lib $vt $corner]
        }
        foreach macro $macro_names {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
    read_db $db

    # The port budgets count from the clock tree's mean arrival, so the
    # parasitics go in ahead of the constraints.
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    set_cmd_units -time ps -capacitance fF
}

# Slack, slew and capacitance in ps and fF
proc violating_endpoints {side corner} {
    llength [sta::find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
}

# Worst rise or fall slew of a pin at one corner
proc pin_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [sta::find_scenes $corner]
    expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}
}

# {pin slew} for every register and macro clock pin over the limit at TT
proc clock_slew_misses {limit} {
    sta::find_delays
    set misses {}
    foreach pin [all_registers -clock_pins] {
        set slew [pin_slew $pin TT]
        if {$slew > $limit} {
            lappend misses [list [get_full_name $pin] $slew]
        }
    }
    lsort -real -decreasing -index 1 $misses
}

proc worst_clock_slew {} {
    sta::find_delays
    set worst 0
    foreach pin [all_registers -clock_pins] {
        set worst [expr {max($worst, [pin_slew $pin TT])}]
    }
    return $worst
}

# Writes the mode's report and returns its figures as a dict
proc report_view {mode tag} {
    global corners report_dir clock_slew_limit
    set figures [dict create mode $mode tag $tag]
    foreach corner $corners {
        foreach {side word} {max setup min hold} {
            dict set figures ${word}_wns_$corner [worst_slack -$side -corner $corner]
            dict set figures ${word}_tns_$corner [total_negative_slack -$side -corner $corner]
            dict set figures ${word}_count_$corner [violating_endpoints $side $corner]
        }
    }
    dict set figures max_slew_count [sta::max_slew_violation_count]
    dict set figures max_capacitance_count [sta::max_capacitance_violation_count]
    set misses [clock_slew_misses $clock_slew_limit]
    dict set figures clock_slew_count [llength $misses]
    dict set figures clock_slew_worst [worst_clock_slew]

    file mkdir $report_dir
    set file $report_dir/eco_${tag}_$mode.rpt
    set stream [open $file w]
    puts $stream "Mode $mode, $tag the ECO: parasitics extracted from the routed database"
    puts $stream ""
    puts $stream [format "%-7s %10s %12s %8s %10s %12s %8s" corner "setup WNS" "setup TNS" misses "hold WNS" "hold TNS" misses]
    foreach corner $corners {
        puts $stream [format "%-7s %10.3f %12.3f %8d %10.3f %12.3f %8d" $corner \
            [dict get $figures setup_wns_$corner] [dict get $figures setup_tns_$corner] \
            [dict get $figures setup_count_$corner] [dict get $figures hold_wns_$corner] \
            [dict get $figures hold_tns_$corner] [dict get $figures hold_count_$corner]]
    }
    puts $stream ""
    puts $stream [format "max slew and capacitance misses: %d, %d" \
        [dict get $figures max_slew_count] [dict get $figures max_capacitance_count]]
    puts $stream [format "clock-pin slew at TT: worst %.2f ps, %d pins over %g ps" \
        [dict get $figures clock_slew_worst] [llength $misses] $clock_slew_limit]
    foreach miss $misses {
        puts $stream [format "  %-60s %.2f" {*}$miss]
    }
    close $stream

    report_checks -path_delay max -corner SS -group_path_count 5 -format end >> $file
    report_checks -path_delay min -corner FF -group_path_count 5 -format end >> $file
    report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -corner FF -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -violators -digits 3 >> $file

    set stream [open $report_dir/eco_${tag}_$mode.tcl w]
    puts $stream [list set figures($mode) $figures]
    close $stream
    return $figures
}

proc print_figures {figures} {
    dict with figures {
        puts [format "%s %s: setup SS %.2f ps (%d misses), hold FF %.2f ps (%d misses), clock-pin slew TT %.2f ps (%d over)" \
            $mode $tag $setup_wns_SS $setup_count_SS $hold_wns_FF $hold_count_FF $clock_slew_worst $clock_slew_count]
    }
}

if {[info exists ::env(ECO_DB)]} {
    set spef $eco_dir/[file rootname [file tail $::env(ECO_DB)]].spef
    if {![info exists ::env(ECO_MODE)]} {
        extract_to_spef $::env(ECO_DB) $spef
        foreach corner $corners {
            foreach vt {LVT SLVT} {
                clock_gate_lib $vt $corner
            }
        }
    } else {
        read_timing_view $::env(ECO_DB) $spef $::env(ECO_MODE)
        print_figures [report_view $::env(ECO_MODE) $::env(ECO_TAG)]
    }
}
