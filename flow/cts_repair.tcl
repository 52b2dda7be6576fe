# aclk delayed to clk's mean latency, then timing repair at both corners
# with propagated clocks and port budgets from the tree's mean arrival

source flow/common.tcl
source flow/hold_margins.tcl
read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_cell_limits
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
estimate_parasitics -placement

# aclk delayed to clk's mean latency
# Every path between the clocks is timed in one clk period, so both trees
# should reach their registers at the same time. aclk has about 200
# registers and a short tree, so buffers go in ahead of its root until its
# mean latency at the slow corner is within half a buffer of clk's.
set aclk_pin [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set micron [$block getDbUnitsPerMicron]
set pin_x [expr {double([$aclk_pin xMax]) / $micron}]
set pin_y [expr {double([$aclk_pin yMin]) / $micron}]
set aclk_delays 0
while {1} {
    set difference [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    puts [format "mean latency clk - aclk at the slow corner: %.1f ps" $difference]
    if {$difference < 12 || $aclk_delays >= 20} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net aclk \
        -location [list [expr {$pin_x + 2 + 0.6 * $aclk_delays}] $pin_y] \
        -buffer_name aclk_delay -net_name aclk_delayed
    incr aclk_delays
    estimate_parasitics -placement
}
puts "aclk delay buffers: $aclk_delays"

# Gated trees delayed to the free tree's mean latency
# The tree builder balances the clock gates' trees against the free clk tree
# only coarsely. On rel-2 their registers were clocked 6 to 16 ps before the
# free tree's at FF once extracted, which every step from a gated tree to the
# free one lost from its hold. Buffers go in ahead of each gate's clock pin
# until its registers' mean latency at the fast corner is within half a
# buffer of the free tree's.
source flow/clock_trees.tcl
set tree_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set tree_pins [get_full_name $pin] [lindex [clock_source $pin] 1]
}

proc tree_latencies {tree_pins corner} {
    set sums [dict create]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin by_corner} $pins {
            set name [get_full_name $pin]
            if {![dict exists $tree_pins $name]} continue
            set tree [dict get $tree_pins $name]
            if {![dict exists $sums "$tree sum"]} {
                dict set sums "$tree sum" 0.0
            }
            dict incr sums "$tree count"
            dict set sums "$tree sum" [expr {[dict get $sums "$tree sum"] + [dict get $by_corner $corner]}]
        }
    }
    set means [dict create]
    foreach key [dict keys $sums "* count"] {
        set tree [lindex $key 0]
        dict set means $tree [expr {[dict get $sums "$tree sum"] / [dict get $sums $key] * 1e12}]
    }
    return $means
}

set gate_cells [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    dict set gate_cells [get_full_name $cell] $cell
}
set gate_delays [dict create]
for {set round 0} {$round < 8} {incr round} {
    set means [tree_latencies $tree_pins fast]
    set early_gates {}
    dict for {tree mean} $means {
        if {![string match gate:* $tree]} continue
        set lead [expr {[dict get $means free:clk] - $mean}]
        puts [format "round %d: %s %.1f ps ahead of the free clk tree at the fast corner" $round $tree $lead]
        if {$lead > 6} {
            lappend early_gates [string range $tree 5 end]
        }
    }
    if {[llength $early_gates] == 0} break
    foreach gate $early_gates {
        set cell [dict get $gate_cells $gate]
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $clock_pin] \
            -load_pins $clock_pin \
            -location [list [expr {double($x) / $micron - 1.5}] [expr {double($y) / $micron}]] \
            -buffer_name gate_delay -net_name gate_delayed
        dict incr gate_delays $gate
    }
    estimate_parasitics -placement
}
dict for {gate count} $gate_delays {
    puts "$gate: $count delay buffers ahead of its clock pin"
}

global_connect
detailed_placement
estimate_parasitics -placement

source flow/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement

# The margins follow the chain order, so they are set once the chains are
# re-stitched.
set_flow_hold_margins

puts "after the tree, before repair"
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

# The shift mode is repaired in the next session.
repair_placed $hold_margin_placed

puts "after repair"
report_clock_skew
report_corner_slack

write_stage 4_2_cts_func
