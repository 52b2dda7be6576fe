# Libraries, parasitics and settings common to the OpenROAD stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(XPC_BUILD)] ? $::env(XPC_BUILD) : "build/flow"}]
set macro_names {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_32x46}

suppress_message STA 1212

# Slow and fast corners
# The macros have a typical view only, which stands in at both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macro_names {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

proc read_physical_libraries {} {
    global platform_dir macro_names
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro $macro_names {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# Constraints of one sign-off mode, func or shift. OpenROAD times one mode a
# session, so the flow repairs the shift mode in a session of its own. The
# fan-out limit makes repair_design build trees for scan_en and the other
# wide nets.
proc read_constraints {{mode func}} {
    read_sdc constraints/$mode.sdc
    set_max_fanout 32 [current_design]
}

# Parasitics
# The platform gives M8 and M9 no resistance, which stops any drop analysis.
proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Signals on M2 to M7; M8 and M9 carry power only.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Stock dont-use list of the platform, and DFFHQx4, which has no scan twin.
# Clock gates come from the RTL alone.
proc set_cell_limits {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# Setup and hold repair on placement parasitics, then legal placement again
proc repair_placed {hold_margin} {
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_connect
    estimate_parasitics -placement
}

proc report_corner_slack {} {
    foreach corner {slow fast} {
        puts [format "%s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
