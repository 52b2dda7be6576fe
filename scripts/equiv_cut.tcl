# Netlist with registers, clock gates and macros cut out, for scripts/equiv_placed.sh
#   SOURCE=build/flow/3_place_repair.odb OUT=cut.v PINS=pins.txt openroad -no_init -exit scripts/equiv_cut.tcl
#   SOURCE=build/flow/1_synth.v OUT=cut.v PINS=pins.txt openroad -no_init -exit scripts/equiv_cut.tcl
#
# Output pins of a cut cell become input ports and its input pins output
# ports, named after cell and pin. The run on the database lists the output
# ports in PINS, and the run on the netlist makes the same ones, so that the
# two sides match. SI pins and the scan outputs are left out, as the chains
# exist in the layout only.

source flow/common.tcl
set source $::env(SOURCE)
if {[string match *.odb $source]} {
    read_db $source
    set from_layout 1
} else {
    read_physical_libraries
    read_verilog $source
    link_design xpc
    set from_layout 0
}
set block [ord::get_db_block]

# Port names: letters and digits kept, anything else as _XX in hex
proc port_name {prefix inst pin} {
    set name [string map {\\ {}} "$inst/$pin"]
    set encoded ""
    foreach char [split $name ""] {
        if {[string is alnum $char]} {
            append encoded $char
        } else {
            append encoded [format "_%02x" [scan $char %c]]
        }
    }
    return "${prefix}_$encoded"
}

proc add_port {net name direction} {
    global block
    set bterm [odb::dbBTerm_create $net $name]
    if {$bterm eq "NULL"} {
        error "equiv_cut: port $name exists already"
    }
    $bterm setIoType $direction
    return $bterm
}

# An input port must give its name to the net, or write_verilog leaves the
# net undriven, so the loads move to a net of the port's name.
proc add_input {iterm name} {
    global block
    set net [$iterm getNet]
    $iterm disconnect
    set port_net [odb::dbNet_create $block $name]
    if {$port_net eq "NULL"} {
        error "equiv_cut: net $name exists already"
    }
    foreach load [$net getITerms] {
        $load disconnect
        $load connect $port_net
    }
    foreach bterm [$net getBTerms] {
        $bterm connect $port_net
    }
    odb::dbNet_destroy $net
    add_port $port_net $name INPUT
}

proc is_cut {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# Scan outputs and physical-only cells
# Scan outputs go with their nets, which write_verilog would otherwise still
# connect to the port by name.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set cut 0

if {$from_layout} {
    set pins_file [open $::env(PINS) w]

    # A clone hands its loads to the original, so that both read one state,
    # and its inputs become ports of its own, which the synthesized side
    # takes from the original.
    foreach inst [$block getInsts] {
        if {![regexp {^(.*)_clone\d+$} [$inst getName] -> original_name]} continue
        if {![is_cut $inst]} continue
        set original [$block findInst $original_name]
        # Repair may have sized a copy differently from its original.
        if {$original eq "NULL" || ![is_cut $original]} {
            error "equiv_cut: [$inst getName] has no original"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set target [[$original findITerm $pin] getNet]
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    $load disconnect
                    $load connect $target
                }
            } elseif {$pin ne "SI"} {
                add_port $net [port_name next [$inst getName] $pin] OUTPUT
                puts $pins_file [list [$inst getName] $original_name $pin]
            }
        }
        odb::dbInst_destroy $inst
        incr cut
    }

    foreach inst [$block getInsts] {
        if {![is_cut $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                add_input $iterm [port_name cut [$inst getName] $pin]
            } elseif {$pin ne "SI"} {
                add_port $net [port_name next [$inst getName] $pin] OUTPUT
                puts $pins_file [list [$inst getName] [$inst getName] $pin]
            }
        }
        odb::dbInst_destroy $inst
        incr cut
    }
    close $pins_file
} else {
    # Ports as the layout has them. A scan enable is compared with scan_en,
    # and a clone's inputs with its original's.
    set pins_file [open $::env(PINS)]
    while {[gets $pins_file line] >= 0} {
        lassign $line name original_name pin
        set original [$block findInst $original_name]
        if {$original eq "NULL"} {
            error "equiv_cut: $original_name is not in $source"
        }
        if {$pin eq "SE"} {
            set net $scan_enable
        } else {
            set iterm [$original findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "equiv_cut: $original_name/$pin is not connected in $source"
            }
            set net [$iterm getNet]
        }
        add_port $net [port_name next $name $pin] OUTPUT
    }
    close $pins_file

    foreach inst [$block getInsts] {
        if {![is_cut $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            add_input $iterm [port_name cut [$inst getName] [[$iterm getMTerm] getName]]
        }
        odb::dbInst_destroy $inst
        incr cut
    }
}

puts "equiv_cut: $cut cells cut, [llength [$block getInsts]] left"
write_verilog $::env(OUT)
