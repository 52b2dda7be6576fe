# Read-back of the netlist with supplies against the plain one
#   tclsh flow/handoff/check_netlist.tcl MACRO NETLIST NETLIST_WITH_SUPPLIES

lassign $argv macro plain supplied
set failed {}
proc fail {text} { lappend ::failed $text; puts "FAIL: $text" }

# One module in each, named after the grade
foreach path [list $plain $supplied] {
    set file [open $path]
    set modules [regexp -all -inline -line {^\s*module\s+(\S+)} [read $file]]
    close $file
    set names [lmap {line name} $modules { set name }]
    if {$names ne [list $macro]} { fail "[file tail $path] holds the modules {$names}, not $macro alone" }
}

# Instances and the text of their connections, from one module's statements
proc instances {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set found {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$} $statement -> cell name pins]
            && $cell ni {module input output inout wire assign}} {
            dict set found $name [list $cell $pins]
        }
    }
    return $found
}
set plain_instances [instances $plain]
set supplied_instances [instances $supplied]
if {![dict size $plain_instances]} { error "no instances in $plain" }

set file [open $supplied]
set header [read $file 4000]
close $file
foreach port {VDD VSS} {
    if {![regexp "\\s$port\[,)\]" $header] || ![regexp "inout $port;" $header]} { fail "no supply port $port" }
}

set added {}
dict for {name instance} $plain_instances {
    if {![dict exists $supplied_instances $name]} {
        fail "$name is missing"
    } elseif {[lindex [dict get $supplied_instances $name] 0] ne [lindex $instance 0]} {
        fail "$name is a [lindex [dict get $supplied_instances $name] 0], not a [lindex $instance 0]"
    }
}
set unsupplied 0
dict for {name instance} $supplied_instances {
    lassign $instance cell pins
    if {![dict exists $plain_instances $name]} {
        if {![regexp {^(TAPCELL|DECAP)} $cell]} { fail "$name ($cell) is not in the plain netlist" }
        dict incr added [regsub {_ASAP7.*} $cell {}]
    }
    if {[string first ".VDD(VDD)" $pins] < 0 || [string first ".VSS(VSS)" $pins] < 0} {
        if {[incr unsupplied] <= 10} { fail "$name ($cell) is not tied to VDD and VSS" }
    }
}

puts "netlist: [dict size $plain_instances] instances, with supplies [dict size $supplied_instances]\
      (added: $added), $unsupplied without both supplies"
if {[llength $failed]} {
    puts "check_netlist: FAIL ([llength $failed] items)"
    exit 1
}
puts "check_netlist: PASS"
