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
# Each SRAM gets a leaf buffer of its own beside its clock pin. Hung on a
# register leaf directly, an SRAM pin 50 um from the leaf's driver slowed the
# edge at the leaf's other pins to 73 ps. The buffer is driven from two
# levels above a register leaf, so the SRAM is clocked about 40 ps ahead of
# the registers around it. Its inputs need 50 ps of hold, which
# otherwise took two to four hold buffers a pin, and its outputs gain the
# same time. The registers that write it launch straight into its pins and
# have the period to spare.
set macro_levels_up 2
set macro_reach [expr {60 * [$block getDbUnitsPerMicron]}]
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Branches hung across a gated tree
# A branch buffer that drives only buffers and stands more than 60 um from its
# driver is driven from the first buffer below its clock gate instead. In the
# two-lane grade the tree builder hung lane 1's eastern leaves on a western
# branch, 74 um back east through a wire repair buffer, and those registers
# were clocked 40 to 70 ps after the free tree's, which cost about 550 hold
# buffers. The free trees have no gate and are left alone.
set branch_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set rehung 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $branch_reach} continue

    set only_buffers 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set only_buffers 0
        }
    }
    if {!$only_buffers} continue

    set first NULL
    set up $driver
    while {$up ne "NULL" && [string match BUF* [[$up getMaster] getName]]} {
        set first $up
        set up [driver_of [[$up findITerm A] getNet]]
    }
    if {$up eq "NULL" || ![string match ICG* [[$up getMaster] getName]] || $first eq $driver} continue
    $input disconnect
    $input connect [[$first findITerm Y] getNet]
    incr rehung
    puts [format "%s rehung from %s to %s, below %s" [$inst getName] [$driver getName] \
        [$first getName] [$up getName]]
}
puts "branch buffers rehung below their gate: $rehung"

set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_leaves 0
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    set pin_x [[$iterm getBBox] xMin]
    set pin_y [[$iterm getBBox] yMin]
    set best ""
    set best_distance 1e18
    set leaves {}
    foreach net [tree_nets $root] {
        if {![drives_register $net]} continue
        lappend leaves $net
        lassign [[driver_of $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of $net_name's tree for [[$iterm getInst] getName]"
    }

    # Two levels above the nearest register leaf, or, where that driver
    # stands more than 60 um from the pin, the net two levels above any leaf
    # whose driver is nearest. In the two-lane grade the climb from spectrum
    # bank 1's nearest leaf reached a driver 123 um away, and the long wire
    # clocked that SRAM late, which cost about 300 hold buffers on its inputs.
    # Taking the nearest net for every SRAM moved three of xpc's to other
    # branches and cost it 200.
    set parent [[[driver_of $best] findITerm A] getNet]
    for {set level 1} {$level < $macro_levels_up} {incr level} {
        set driver [driver_of $parent]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set parent [[$driver findITerm A] getNet]
    }
    lassign [[driver_of $parent] getLocation] x y
    set parent_distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set candidates [expr {$parent_distance > $macro_reach ? $leaves : {}}]
    foreach net $candidates {
        for {set level 0} {$level < $macro_levels_up} {incr level} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$level < $macro_levels_up} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $parent_distance} {
            set parent $net
            set parent_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_$macro_leaves"]
    set leaf [odb::dbNet_create $block "clknet_macro_$macro_leaves"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    # The buffer stands 4 um outside the macro edge that holds the pin.
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - 4 * [$block getDbUnitsPerMicron]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 4 * [$block getDbUnitsPerMicron]}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_leaves
    puts [format "%s/%s on its own leaf from %s (driver %.1f um away), nearest leaf driver %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] \
        [expr {$parent_distance / 1000.0}] [expr {$best_distance / 1000.0}]]
}

detailed_placement
check_placement -verbose
global_connect
write_stage 4_1_cts
