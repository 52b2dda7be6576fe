# Timing repair at the slow and fast corners, then legal placement again

source flow/common.tcl
read_db $build_dir/3_place_detail.odb
read_constraints
set_parasitics
set_cell_limits

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_stage 3_place_repair
