# Port buffers, electrical repair and detailed placement, in the shift mode

source flow/common.tcl
read_db $build_dir/3_place_global.odb
# The shift mode leaves scan_en free. Under the functional mode's case
# analysis buffer_ports and repair_design pass over it, and its 9,800 loads
# stayed on one net.
read_constraints shift
set_parasitics
set_cell_limits

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
check_placement -verbose
global_connect

write_stage 3_place_detail
