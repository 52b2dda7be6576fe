# Full-scan replacement
#
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, which
# also has only QN, so D, CLK and QN keep their nets. SE goes to scan_en and SI
# stays open until the chains are stitched after global placement. The reset
# synchronizers (xpc_reset_sync, named *reset_sync*) keep their plain flops.

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set name [$inst getName]
    if {[string match *reset_sync* $name]} {
        incr kept
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan replacement: $replaced flops replaced, $kept synchronizer flops kept"

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match *reset_sync* [$inst getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
