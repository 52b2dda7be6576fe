# Parasitics of the final layout, as sign-off extracts them

read_db $::env(FINAL_DB)

# OpenRCX takes via resistance from the database's cut layers, which the
# technology LEF leaves at zero. These are the platform's values per cut in
# ohms, V9 taken as V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit has one set of extraction rules, so the SS, TT and FF timing
# corners share this one RC corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(WORK)/written.spef

# The writer's date is left out, so that the digest of the same layout is
# the same in every run, and the design takes the macro's name.
set in [open $::env(WORK)/written.spef]
set out [open $::env(SPEF) w]
fconfigure $in -translation binary
fconfigure $out -translation binary
set dated 0
set named 0
while {[gets $in line] >= 0} {
    if {[regexp {^\*DESIGN } $line]} {
        puts $out "*DESIGN \"$::env(MACRO)\""
        set named 1
        continue
    }
    if {[regexp {^\*DATE } $line]} {
        puts $out {*DATE ""}
        set dated 1
        break
    }
    puts $out $line
}
if {!$named || !$dated} { error "no *DESIGN or *DATE line in the written SPEF header" }
fcopy $in $out
close $in
close $out
file delete $::env(WORK)/written.spef
