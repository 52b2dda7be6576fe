# Filler and decap cells, supplies, and the final views: database, DEF and
# netlist. The GDS is streamed from the DEF by KLayout afterwards.

source flow/common.tcl
read_db $build_dir/5_3_eco.odb

# Gaps take the threshold implant of their neighbours, so both flavours of
# filler are offered.
set fillers {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_stage 6_final
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
