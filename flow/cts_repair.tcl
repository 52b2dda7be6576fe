# aclk delayed to clk's mean latency, then timing repair at both corners
# with propagated clocks and port budgets from the tree's mean arrival

source flow/common.tcl
source flow/hold_margins.tcl
read_db $build_dir/4_1_cts.odb
set ::clock_tree_built 1
read_constraints func
set_flow_hold_margins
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

global_connect
detailed_placement
estimate_parasitics -placement

source flow/scan_restitch.tcl
detailed_placement
estimate_parasitics -placement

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
