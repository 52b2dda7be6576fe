# Clock trees for clk and aclk, SRAM clocks hung on the register tree

source flow/common.tcl
read_db $build_dir/3_place_repair.odb
read_constraints
set_parasitics
set_cell_limits
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the registers around them. They are taken off their nets here and
# put back on the nearest leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"
if {[llength $macro_clocks] != 11} {
    error "expected 11 macro clock pins (ten SRAMs, the register file has two)"
}

# Tree
# Clock wires are estimated on M5, which the tree uses from M4 up, and not
# at the platform's default clock resistance, which is that of M2.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets

# SRAM clock pins back on the register tree
# Each goes to the leaf net of its original net's tree whose driver lies
# nearest to the pin. A leaf net is one that reaches a register clock pin.
proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $nets
}

proc drives_register {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "net [$net getName] has no driver"
}

foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    set pin_x [[$iterm getBBox] xMin]
    set pin_y [[$iterm getBBox] yMin]
    set best ""
    set best_distance 1e18
    foreach net [tree_nets $root] {
        if {![drives_register $net]} continue
        lassign [driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $net_name's tree for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    puts [format "%s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

global_connect
write_stage 4_1_cts
