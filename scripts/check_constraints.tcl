# Constraints on a placed database, in one mode
#   DB=build/flow/3_place_global.odb [SDC=constraints/func.sdc] openroad -no_init -exit scripts/check_constraints.tcl
#
# Fails on any warning while the SDC is read (a name that matches nothing, an
# unknown object) and on anything that check_setup finds: unconstrained
# endpoints, unclocked registers, loops and clocks without a source.

source flow/common.tcl
read_db $::env(DB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

utl::teeStringBegin
read_sdc $sdc
set read_log [utl::teeStringEnd]

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]

set failures 0
foreach line [split $read_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "FAIL: reading $sdc: $line"
        incr failures
    }
}
set findings [llength [regexp -all -inline {(?n)^.*\S.*$} $setup_log]]
if {$findings} {
    puts "FAIL: check_setup reports $findings lines in $sdc"
    incr failures
}
puts "$sdc on [file tail $::env(DB)]: [llength [get_clocks *]] clocks, check_setup lines $findings"

if {$failures} {
    puts "check_constraints: $failures failed"
    exit 1
}
puts "check_constraints: passed"
