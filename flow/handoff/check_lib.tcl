# Read-back of a pair of Liberty models against the block's derated port timing
#   MACRO=xpc MODE=func CORNER=SS LIBERTY=... LIBERTY_MIN=... NETLIST=... WORK=...
#   sta -exit flow/handoff/check_lib.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
set macro $::env(MACRO)

# Every port's worst slack in the model must match the flat block's, with
# its derates, within this many ps. Setup and hold values are single numbers
# and the output tables are set at the 4 fF load, so only the five decimals
# of the file can differ.
set tolerance 1.0

# Library and cell names
# The cell is the macro of the grade's name, and each library has a name of
# its own, so that the chip can read both grades' models side by side.
foreach {path library} [list $::env(LIBERTY) ${macro}_${mode}_$corner $::env(LIBERTY_MIN) ${macro}_${mode}_${corner}_min] {
    set file [open $path]
    set text [read $file]
    close $file
    set cells [regexp -all -inline -line {^\s*cell \("?([^")]+)"?\) \{} $text]
    if {![regexp -line {^library \((\S+)\) \{} $text -> name] || $name ne $library} {
        puts "check_lib: FAIL for $mode at $corner ([file tail $path] is not the library $library)"
        exit 1
    }
    if {[llength $cells] != 2 || [lindex $cells 1] ne $macro} {
        puts "check_lib: FAIL for $mode at $corner ([file tail $path] holds the cells [lmap {line name} $cells { set name }], not $macro alone)"
        exit 1
    }
}

sta::redirect_string_begin
read_liberty -max $::env(LIBERTY)
read_liberty -min $::env(LIBERTY_MIN)
set warnings [sta::redirect_string_end]
if {$warnings ne ""} { error "reading the models gave:\n$warnings" }

# Wrapper
# The ports as the netlist declares them, each tied straight to the model's.
set file [open $::env(NETLIST)]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    }
}
close $file
if {![llength $names]} { error "no port declarations in $::env(NETLIST)" }
set file [open $work/wrapper_${mode}_$corner.v w]
puts $file "module ${macro}_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $macro u_$macro ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/wrapper_${mode}_$corner.v
sta::redirect_string_begin
set linked [link_design ${macro}_wrapper]
set warnings [sta::redirect_string_end]
if {!$linked || $warnings ne ""} { error "linking the model gave:\n$warnings" }

# Constraints
# Clocks, budgets and loads as the model's session held them, which was
# without drivers and derates.
set file [open $work/model_${mode}_$corner.sdc]
set constraints {}
foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load) } $line]} {
        lappend constraints $line
    }
}
close $file
sta::redirect_string_begin
foreach line $constraints { eval $line }
set warnings [sta::redirect_string_end]
if {$warnings ne ""} { error "constraining the wrapper gave:\n$warnings" }

# Flat figures
set file [open $work/reference_${mode}_$corner.tsv]
set references [split [string trim [read $file]] \n]
close $file
set kinds [lsort -unique [lmap reference $references { lrange $reference 0 1 }]]
if {$kinds ne [lsort {{input max} {input min} {output max} {output min}}]} {
    error "reference_${mode}_$corner.tsv holds [llength $references] lines of the kinds {$kinds}, not all four"
}

# Port by port
set failed 0
set worst {}
set largest {}
foreach reference $references {
    lassign $reference kind side name nominal derated
    set direction [expr {$kind eq "input" ? "-from" : "-to"}]
    set end [lindex [find_timing_paths $direction [get_ports $name] -path_delay $side -sort_by_slack] 0]
    if {$end eq ""} {
        puts "FAIL: $kind $side $name: the model has no path"
        set failed 1
        continue
    }
    set slack [get_property $end slack]
    set diff [expr {$slack - $derated}]
    if {abs($diff) > $tolerance} {
        puts [format "FAIL: %s %s %s: model %.3f ps, flat with derates %.3f ps" $kind $side $name $slack $derated]
        set failed 1
    }
    set row [list $name $nominal $derated $slack $diff]
    if {![dict exists $worst "$kind $side"] || $derated < [lindex [dict get $worst "$kind $side"] 2]} {
        dict set worst "$kind $side" $row
    }
    if {![dict exists $largest "$kind $side"] || abs($diff) > abs([lindex [dict get $largest "$kind $side"] 4])} {
        dict set largest "$kind $side" $row
    }
}

puts [format "%-6s %-4s %-16s %9s %9s %9s %8s" path side port nominal derated model diff]
foreach {title table} [list "worst port" $worst "largest difference" $largest] {
    puts "$title:"
    foreach kind [lsort [dict keys $table]] {
        lassign [dict get $table $kind] name nominal derated slack diff
        puts [format "%-6s %-4s %-16s %9.3f %9.3f %9.3f %8.3f" {*}$kind $name $nominal $derated $slack $diff]
    }
}
if {$failed} {
    puts "check_lib: FAIL for $mode at $corner ([llength $references] port paths, tolerance $tolerance ps)"
    exit 1
}
puts "check_lib: PASS for $mode at $corner ([llength $references] port paths, tolerance $tolerance ps)"
