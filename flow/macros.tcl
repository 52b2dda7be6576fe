# Macro placement by floorplan zone
#
# Each SRAM is found by its master and its place in the hierarchy. Zones are
# fractions of the core width, west to east. North macros touch the top of the
# core and south macros its bottom. R0 puts the pins west and MY east.

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Keep-out on the pin side, room for the hold buffers of about 75 inputs
set pin_halo 8.0
set macro_gap 2.0

proc zone {fraction} {
    global core_x core_width
    return [expr {$core_x + $fraction * $core_width}]
}

proc find_macro {master pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master $pattern: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc width_of {inst} {
    global dbu
    return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc east_of {inst} {
    global dbu
    return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

# Macro edges stay clear of the M5 straps (a pair every 5.4 um from 0.3 um),
# so that every strap over an SRAM lands its vias on the M4 supply pins.
proc clear_of_straps {x width} {
    global core_x
    for {set step 0} {$step < 50} {incr step} {
        set clear 1
        foreach edge [list $x [expr {$x + $width}]] {
            set phase [expr {fmod($edge - $core_x - 0.3 + 540.0, 5.4)}]
            if {$phase < 0.5 || $phase > 5.2} {
                set clear 0
            }
        }
        if {$clear} {
            return $x
        }
        set x [expr {$x + 0.108}]
    }
    error "no place near x = $x keeps the macro edges off the M5 straps"
}

proc place_on_edge {inst x edge orient} {
    global dbu core_y core_top
    set x [clear_of_straps $x [width_of $inst]]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    # place_macro rounds y up to the 48 nm grid, so a north macro is taken
    # down to the grid first to keep its top inside the core.
    set y [expr {$edge eq "north" ? floor(($core_top - $height) / 0.048) * 0.048 : $core_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Input and reorder buffers, 8 to 35%, staggered, pins east
set input_buffer [find_macro fakeram_256x64 {u_input*}]
set reorder_buffer [find_macro fakeram_256x64 {u_output*}]
set delay_line [find_macro fakeregfile_32x46 {u_engine*}]
place_on_edge $input_buffer [zone 0.09] north MY
place_on_edge $reorder_buffer [expr {[east_of $input_buffer] + $pin_halo + $macro_gap}] south MY
place_on_edge $delay_line [expr {[east_of $reorder_buffer] + $pin_halo + $macro_gap}] north MY

# Spectrum banks, 35 to 55%, a pair on each edge, the west pair with pins
# west and the east pair with pins east
set middle [zone 0.45]
set spectrum_0 [find_macro fakeram7_128x64 {u_banks*g_bank\[0\]*}]
set spectrum_1 [find_macro fakeram7_128x64 {u_banks*g_bank\[1\]*}]
set spectrum_2 [find_macro fakeram7_128x64 {u_banks*g_bank\[2\]*}]
set spectrum_3 [find_macro fakeram7_128x64 {u_banks*g_bank\[3\]*}]
set west_x [expr {$middle - $macro_gap / 2 - [width_of $spectrum_0]}]
set east_x [expr {$middle + $macro_gap / 2}]
place_on_edge $spectrum_0 $west_x north R0
place_on_edge $spectrum_1 $west_x south R0
place_on_edge $spectrum_2 $east_x north MY
place_on_edge $spectrum_3 $east_x south MY

# Coefficient banks, 55 to 88%, bank 0 north and bank 1 south, staggered,
# with pins east towards their lanes. The phasor table closes the zone at its
# east end, with pins west towards the rotator.
set coefficient_0 [find_macro fakeram_256x64 {u_lms*g_bank\[0\]*}]
set coefficient_1 [find_macro fakeram_256x64 {u_lms*g_bank\[1\]*}]
set phasor_table [find_macro fakeram7_256x32 {u_rotator*}]
place_on_edge $coefficient_0 [zone 0.58] north MY

# With two lanes, the LMS takes the room beside the crossbar and both lanes
# go east of it, so bank 1 stands at 80%, where placement puts lane 1. Next
# to bank 0 it left lane 1 76 um past its pins, under the rotator.
set lanes 0
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
        set lanes [expr {max($lanes, $lane + 1)}]
    }
}
if {$lanes ni {1 2}} {
    error "$lanes lanes found in the netlist, not 1 or 2"
}
if {$lanes == 2} {
    place_on_edge $coefficient_1 [zone 0.80] south MY
} else {
    place_on_edge $coefficient_1 [expr {[east_of $coefficient_0] + $pin_halo + $macro_gap}] south MY
}
place_on_edge $phasor_table [expr {[zone 0.88] - [width_of $phasor_table]}] north R0

# Pin-side keep-outs
# Soft blockages keep global placement out of the pin side, and leave the
# room to the hold buffers that repair adds later.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($pin_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

# Narrow channels
# Where two macros face each other across less than 6 um, the gap gets a
# hard blockage, since cells there could hardly be reached by routing.
set channel [expr {round(6.0 * $dbu)}]
foreach a $macros {
    foreach b $macros {
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMax] > [$box_b xMin]} continue
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        set y0 [expr {max([$box_a yMin], [$box_b yMin])}]
        set y1 [expr {min([$box_a yMax], [$box_b yMax])}]
        if {$gap < $channel && $y1 > $y0} {
            odb::dbBlockage_create $block [$box_a xMax] $y0 [$box_b xMin] $y1
        }
    }
}
