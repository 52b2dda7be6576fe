# Port buffers, electrical repair and detailed placement

source flow/common.tcl
read_db $build_dir/3_place_global.odb
read_constraints
set_parasitics
set_cell_limits

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
check_placement -verbose
global_connect

write_stage 3_place_detail
