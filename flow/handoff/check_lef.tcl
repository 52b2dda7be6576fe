# Read-back of the LEF abstract against the DEF
#   MACRO=... LEF=... DEF=... openroad -exit flow/handoff/check_lef.tcl

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

set failed {}
proc fail {text} { lappend ::failed $text; puts "FAIL: $text" }

# DEF outline and pins, in nm
set file [open $::env(DEF)]
set scale ""
set die ""
set count ""
set pins {}
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} { set scale [expr {1000.0 / $units}] }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} { set die [list $x1 $y1 $x2 $y2] }
    if {[regexp {^PINS (\d+) ;} $line -> count]} break
}
if {$scale eq "" || $die eq "" || $count eq ""} { error "no units, outline or pin section in $::env(DEF)" }
set die [lmap value $die { expr {round($value * $scale)} }]
set name ""
set placed {}
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "END PINS"} break
    if {[regexp {^- (\S+) \+ NET} $line -> name]} {
        regexp {\+ DIRECTION (\S+)} $line -> direction
        set use SIGNAL
        regexp {\+ USE (\S+)} $line -> use
        dict set pins $name direction $direction
        dict set pins $name use $use
        dict set placed $name {}
        set shapes {}
    } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
        if {$orient ne "N"} { error "pin $name is placed $orient; only N is read" }
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            dict lappend placed $name [list $layer {*}[lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] {
                expr {round($value * $scale)}
            }]]
        }
        set shapes {}
    }
}
close $file
if {[dict size $pins] != $count} { error "the DEF announces $count pins and lists [dict size $pins]" }

# Abstract
# One macro, named after the grade, and a FOREIGN cell of the same name,
# which is the top of the GDS
set macro $::env(MACRO)
set file [open $::env(LEF)]
set text [read $file]
close $file
set names [regexp -all -inline -line {^MACRO (\S+)$} $text]
if {[llength $names] != 2 || [lindex $names 1] ne $macro} {
    fail "macros [lmap {line name} $names { set name }], not $macro alone"
}
if {![regexp -line "^  FOREIGN $macro 0 0 ;\$" $text] || ![regexp -line "^END $macro\$" $text]} {
    fail "no FOREIGN $macro or END $macro"
}
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
    puts "check_lef: FAIL (the abstract holds no macro $macro)"
    exit 1
}
set nm [expr {1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
proc box_nm {box} {
    list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round($value * $::nm)} }]
}
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }
set width [expr {round([$master getWidth] * $nm)}]
set height [expr {round([$master getHeight] * $nm)}]
lassign $die x1 y1 x2 y2
if {$width != $x2 - $x1 || $height != $y2 - $y1} {
    fail "size $width x $height nm, the DEF's die is [expr {$x2 - $x1}] x [expr {$y2 - $y1}] nm"
}

# Pins: names, direction, use, and each shape and its layer
set abstract {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [box_nm $box] }
    }
    dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set missing [lmap name [dict keys $pins] { if {[dict exists $abstract $name]} continue; set name }]
set extra [lmap name [dict keys $abstract] { if {[dict exists $pins $name]} continue; set name }]
if {[llength $missing]} { fail "pins of the DEF missing from the abstract: $missing" }
if {[llength $extra]} { fail "pins of the abstract not in the DEF: $extra" }
set edge_layers {}
dict for {name pin} $pins {
    if {![dict exists $abstract $name]} continue
    lassign [dict get $abstract $name] direction use shapes
    if {$direction ne [dict get $pin direction] || $use ne [dict get $pin use]} {
        fail "$name is $direction $use, in the DEF [dict get $pin direction] [dict get $pin use]"
    }
    if {$shapes ne [lsort [dict get $placed $name]]} {
        fail "$name has other shapes than in the DEF: $shapes against [lsort [dict get $placed $name]]"
    }
    foreach shape $shapes {
        lassign $shape layer left bottom right top
        if {$use in {POWER GROUND}} {
            if {$layer ne "M9"} { fail "supply pin $name has a shape on $layer" }
        } elseif {$left != 0 && $bottom != 0 && $right != $width && $top != $height} {
            fail "$name has a shape off the edge: $shape"
        } else {
            dict incr edge_layers $layer
        }
    }
}
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $abstract $name] || [lindex [dict get $abstract $name] 1] ne $use} { fail "no $use pin $name" }
}

# Obstructions over the whole block on M1 to M7
set covered {}
foreach box [$master getObstructions] {
    lassign [box_nm $box] layer left bottom right top
    if {$left <= 0 && $bottom <= 0 && $right >= $width && $top >= $height} { lappend covered $layer }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} { fail "no obstruction covers the block on $layer" }
}

puts "abstract: [dict size $abstract] pins ($count in the DEF), $width x $height nm,\
      signal pin shapes on the edge by layer: $edge_layers, covered layers: [lsort -unique $covered]"
if {[llength $failed]} {
    puts "check_lef: FAIL ([llength $failed] items)"
    exit 1
}
puts "check_lef: PASS"
