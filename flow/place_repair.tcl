# Setup repair at the slow corner, then legal placement again

source flow/common.tcl
read_db $build_dir/3_place_detail.odb
read_constraints
set_parasitics
set_cell_limits

estimate_parasitics -placement
# Setup only: hold is repaired once the clock tree gives real latencies.
repair_timing -setup -repair_tns 100

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_stage 3_place_repair
