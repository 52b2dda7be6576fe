# Shift mode after the tree: the scan-enable tree and the scan paths at
# 10 ns, repaired in a session of their own

source flow/common.tcl
source flow/hold_margins.tcl
read_db $build_dir/4_2_cts_func.odb
set ::clock_tree_built 1
read_constraints shift
set_flow_hold_margins
set_parasitics
set_cell_limits
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "shift mode, before repair"
report_worst_slack -max
report_worst_slack -min

repair_placed $hold_margin_placed

puts "shift mode, after repair"
report_corner_slack

write_stage 4_cts
