# Detailed routing from the global routes kept in the database

source flow/common.tcl
read_db $build_dir/5_1_grt.odb
set_layers
file mkdir $build_dir/reports

detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

if {![design_is_routed]} {
    error "detailed routing left nets unrouted"
}

write_stage 5_2_route
