# Pins within a share of their max slew or max capacitance limit, in
# sign-off's view of a routed database, both modes' constraints at every corner
#   DB=build/flow_l2/6_final.odb SPEF=build/flow_l2/eco/6_final.spef MODE=func \
#   OUT=reports/electrical_margin_func.txt [SHARE=5] openroad -no_init -exit scripts/report_electrical_margin.tcl

foreach name {DB SPEF MODE OUT} {
    if {![info exists ::env($name)]} {
        error "report_electrical_margin.tcl: $name is not set"
    }
}
if {![file exists $::env(SPEF)]} {
    error "report_electrical_margin.tcl: no parasitics $::env(SPEF)"
}
set share [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : 5}]

source flow/eco_report.tcl
read_timing_view $::env(DB) $::env(SPEF) $::env(MODE)

# Every pin with a limit, and its value, from the checker's own report
set rows {}
foreach corner $corners {
    set file $::env(OUT).$corner.part
    report_check_types -max_slew -max_capacitance -corner $corner -digits 3 -no_line_splits \
        -max_count 1000000 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    file delete $file
    set kind ""
    set parsed 0
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)$} $line -> kind] || [regexp {^(Pin\s|-+$|\s*$)} $line]} continue
        if {$kind eq "" ||
            ![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
            error "report_electrical_margin.tcl: unparsed line: $line"
        }
        incr parsed
        if {$limit > 0 && $value >= $limit * (1 - $share / 100.0)} {
            lappend rows [list $corner $kind $pin $limit $value]
        }
    }
    if {$parsed == 0} {
        error "report_electrical_margin.tcl: no max slew or capacitance rows at $corner"
    }
    puts "$corner: $parsed pins with a limit read"
}

set stream [open $::env(OUT) w]
puts $stream "# Pins within $share% of max slew (ps) or max capacitance (fF), mode $::env(MODE)"
puts $stream "# database $::env(DB), parasitics $::env(SPEF)"
puts $stream [format "%-6s %-12s %10s %10s %8s  %s" corner check limit value "share" pin]
foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row corner kind pin limit value
    puts $stream [format "%-6s %-12s %10.2f %10.2f %7.1f%%  %s" $corner $kind $limit $value \
        [expr {100.0 * $value / $limit}] $pin]
}
close $stream
puts "[llength $rows] pins within $share% of a limit, written to $::env(OUT)"
