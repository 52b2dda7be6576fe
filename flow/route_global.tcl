# Global routing on M2 to M7, timing repair on routed parasitics, then the
# routes again for what repair moved

source flow/common.tcl
source flow/hold_margins.tcl
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_flow_hold_margins
set_parasitics
source flow/global_route_rc.tcl
set_global_route_rc
set_cell_limits
set_layers
file mkdir $build_dir/reports

# Routing resources
# The stock quarter of every layer is kept back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "after global routing, before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair on routed parasitics
# Extracted slew of l2-pass-1's pins within 20% of the limit was up to 1.35
# times this stage's estimate (pass-control net _0377_: 284 ps here, 331 ps
# at sign-off against 320), so slew and load are repaired 26% below their
# limits.
repair_design -slew_margin 26 -cap_margin 26
# Flow-only setup margin. On rel-3, register endpoints within 30 ps of a
# miss at sign-off read up to 30.4 ps better here than once extracted (1st
# percentile), mostly on long M2 and M3 nets whose capacitance the length
# correction cuts although they did not detour. The margin adds the 5 ps that
# the ECO stage repairs to, so that the routed database needs no setup ECO
# ("Setup at SS: the flow's view at global route against sign-off's").
set setup_margin_routed 35
repair_timing -setup -setup_margin $setup_margin_routed -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_routed

global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
puts "after repair"
report_corner_slack

write_stage 5_1_grt
