# Static IR drop of a database, optionally with its power grid rebuilt
#   DB=build/flow_l2/6_final.odb POWER=instances.tsv \
#   LIMITS=signoff/xpc_l2.limits.toml [GRID=flow/pdn.tcl [SAVE=rebuilt.odb]] \
#   [OUT=folder] openroad -no_init -no_splash -exit -threads 3 scripts/ir_trial.tcl
#
# POWER is a table of instance powers at TT on the workload (columns
# instance and total_w, as sign-off's power report writes it for the same
# layout). Each SRAM gets the specification's power on top of it.

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

foreach name {DB POWER LIMITS} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "$name is not set or names no file"
    }
}
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
file mkdir $out_dir
set supply 0.70

# SRAM powers of the specification
set macro_mw [dict create]
set section ""
set limits [open $::env(LIMITS)]
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master mw]} {
        dict set macro_mw $master $mw
    }
}
close $limits
if {![dict size $macro_mw]} {
    fail "$::env(LIMITS) has no SRAM powers under \[power.macro_mw\]"
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Grid rebuild
# Every supply wire is removed and the grid script runs as the floorplan
# stage runs it, with the SRAM masters found in the database.
if {[info exists ::env(GRID)]} {
    if {![file isfile $::env(GRID)]} {
        fail "grid script $::env(GRID) not found"
    }
    set macro_names {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && $master ni $macro_names} {
            lappend macro_names $master
        }
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            fail "no net $name"
        }
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    source $::env(GRID)
    if {[info exists ::env(SAVE)]} {
        write_db $::env(SAVE)
    }
}

# Layer resistances
# Sheet resistance is the platform's resistance per micron times the layer's
# minimum width. The platform gives M8, M9 and V9 none, so they take the
# values of M7 and V8.
set platform_rc [interp create]
set layer_rc [dict create]
proc collect_rc {args} {
    global layer_rc
    set name [expr {[dict exists $args -layer] ? [dict get $args -layer] : [dict get $args -via]}]
    if {[dict exists $args -resistance]} {
        dict set layer_rc $name [dict get $args -resistance]
    }
}
interp alias $platform_rc set_layer_rc {} collect_rc
$platform_rc eval {proc set_wire_rc {args} {}}
$platform_rc eval [list source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
interp delete $platform_rc
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
    dict set layer_rc $layer [dict get $layer_rc $like]
}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {![regexp {^[MV][1-9]$} $name]} continue
    if {![dict exists $layer_rc $name]} {
        fail "no resistance for $name"
    }
    set kohm [dict get $layer_rc $name]
    if {[$layer getType] eq "ROUTING"} {
        $layer setResistance [expr {1000.0 * $kohm * [$layer getWidth] / $dbu}]
    } else {
        $layer setResistance [expr {1000.0 * $kohm}]
    }
}

# Instance powers
set watts [dict create]
set table [open $::env(POWER)]
gets $table header
set columns [split $header \t]
set name_column [lsearch $columns instance]
set power_column [lsearch $columns total_w]
if {$name_column < 0 || $power_column < 0} {
    fail "$::env(POWER) has no instance or total_w column"
}
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $table

set matched 0
set total 0.0
set missing {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {![dict exists $watts $name]} {
        if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend missing $name
        }
        continue
    }
    set power [dict get $watts $name]
    if {[$master isBlock]} {
        if {![dict exists $macro_mw [$master getName]]} {
            fail "no SRAM power for [$master getName]"
        }
        set power [expr {$power + 1e-3 * [dict get $macro_mw [$master getName]]}]
    }
    incr matched
    set total [expr {$total + $power}]
    if {$power > 0} {
        psm::set_inst_power $inst [sta::cmd_scene] $power
    }
}
if {[llength $missing]} {
    fail "[llength $missing] placed cells have no power in $::env(POWER), [lindex $missing 0] first"
}
puts [format "powers of %d instances, %.2f mW" $matched [expr {1e3 * $total}]]

# Vias on the SRAM supply pins
# Counts the M4 to M5 cuts of each net that land on a macro's M4 pins.
proc place_box {inst box} {
    set outline [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    switch [$inst getOrient] {
        R0 {set x [list $x0 $x1]; set y [list $y0 $y1]}
        MY {set x [list [expr {-$x1}] [expr {-$x0}]]; set y [list $y0 $y1]}
        MX {set x [list $x0 $x1]; set y [list [expr {-$y1}] [expr {-$y0}]]}
        R180 {set x [list [expr {-$x1}] [expr {-$x0}]]; set y [list [expr {-$y1}] [expr {-$y0}]]}
        default {fail "[$inst getName]: orientation [$inst getOrient] not handled"}
    }
    set x_shift [expr {[lindex $x 0] < 0 ? [$outline xMax] : [$outline xMin]}]
    set y_shift [expr {[lindex $y 0] < 0 ? [$outline yMax] : [$outline yMin]}]
    return [list [expr {[lindex $x 0] + $x_shift}] [expr {[lindex $y 0] + $y_shift}] \
        [expr {[lindex $x 1] + $x_shift}] [expr {[lindex $y 1] + $y_shift}]]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set counts {}
    foreach name {VDD VSS} {
        set pins {}
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] ne $name} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M4"} continue
                    lappend pins [place_box $inst $box]
                }
            }
        }
        set count 0
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                        incr count
                        break
                    }
                }
            }
        }
        lappend counts "$name $count"
    }
    puts "vias M4-M5 on [string map {\\ {}} [$inst getName]]: [join $counts {, }]"
}

# Drop of each rail
foreach {name volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $name -voltage $volts
}
foreach name {VDD VSS} {
    set file [file join $out_dir $name.voltage.csv]
    analyze_power_grid -net $name -voltage_file $file
    set worst ""
    set voltages [open $file]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $instance $x $y]
        }
    }
    close $voltages
    if {$worst eq ""} {
        fail "$file holds no node"
    }
    lassign $worst drop instance x y
    puts [format "IR %s: worst drop %.1f mV (%.2f%%) at %s (%s, %s)" $name \
        [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $instance $x $y]
}
