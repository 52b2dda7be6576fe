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
# Later repairs run in the functional mode, where scan_en is constant and its
# tree is left alone, so the tree is built here with a fifth of the slew and
# load limits in hand. Without the margin its leaves reached 337 to 341 ps at
# SS on the routed layout, against 320.
repair_design -slew_margin 20 -cap_margin 20

detailed_placement
check_placement -verbose
global_connect

write_stage 3_place_detail
