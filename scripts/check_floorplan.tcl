# Floorplan and scan targets of a placed database
#   DB=build/flow/3_place_global.odb openroad -no_init -exit scripts/check_floorplan.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / $dbu}]]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Utilization and outline

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "outline: core %s x %s um, aspect %.3f:1, utilization %.1f%%" \
    [um [$core dx]] [um [$core dy]] $aspect $utilization]
if {abs($aspect - 4.0) > 0.04} {
    fail "core aspect ratio $aspect is not 4:1"
}
if {$utilization > 65.0} {
    fail [format "utilization %.1f%% is over 65%%" $utilization]
}

# Macros

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not 10"
}
set tall {}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is [$inst getOrient], not R0 or MY"
    }
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set north [expr {abs([$box yMax] - [$core yMax]) < 0.05 * $dbu}]
    set south [expr {abs([$box yMin] - [$core yMin]) < 0.05 * $dbu}]
    if {!$north && !$south} {
        fail "$name touches neither the north nor the south edge of the core"
    }
    if {[$box getDY] > [$core dy] / 2} {
        lappend tall [list [$box xMin] $inst [expr {$north ? "north" : "south"}]]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [plain_name $other]"
        }
    }
}

# Tall macros alternate between the edges and never share an x range
set previous {}
foreach entry [lsort -integer -index 0 $tall] {
    lassign $entry x inst edge
    if {[llength $previous]} {
        lassign $previous previous_x previous_inst previous_edge
        if {$edge eq $previous_edge} {
            fail "tall macros [plain_name $previous_inst] and [plain_name $inst] are both on the $edge edge"
        }
        if {[[$previous_inst getBBox] xMax] > [[$inst getBBox] xMin]} {
            fail "tall macros [plain_name $previous_inst] and [plain_name $inst] share an x range"
        }
    }
    set previous $entry
}
puts "macros: [llength $macros], [llength $tall] tall"

# Keep-outs: a soft blockage at least 5 um wide on the pin side, and no row
# within 1 um of any macro

foreach inst $macros {
    set box [$inst getBBox]
    set pin_side [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
    set found 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set keep_out [$blockage getBBox]
        if {[$keep_out yMin] > [$box yMin] || [$keep_out yMax] < [$box yMax]} continue
        if {[$keep_out getDX] < 5.0 * $dbu} continue
        if {($pin_side eq "west" && [$keep_out xMax] == [$box xMin]) ||
            ($pin_side eq "east" && [$keep_out xMin] == [$box xMax])} {
            set found 1
        }
    }
    if {!$found} {
        fail "[plain_name $inst] has no keep-out on its $pin_side (pin) side"
    }
    set margin [expr {round(1.0 * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $margin && [$box xMin] - $margin < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $margin && [$box yMin] - $margin < [$row_box yMax]} {
            fail "row [$row getName] comes within 1 um of [plain_name $inst]"
            break
        }
    }
}

# Lanes beside their coefficient banks
# A lane's cells are centred at most 40 um past the pin edge of a bank that
# it reads: bank N for lane N with two lanes, either bank with one. Lane 1 of
# the two-lane grade was once placed 76 um past its bank's pins.

set lane_reach [expr {40.0 * $dbu}]
set lane_sums [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[([0-9]+)\]\.} [plain_name $inst] -> lane]} {
        lassign [$inst getLocation] x y
        if {![dict exists $lane_sums $lane]} {
            dict set lane_sums $lane {0 0.0}
        }
        lassign [dict get $lane_sums $lane] count sum_x
        dict set lane_sums $lane [list [incr count] [expr {$sum_x + $x}]]
    }
}
if {[dict size $lane_sums] ni {1 2}} {
    fail "[dict size $lane_sums] lanes found, not 1 or 2"
}
dict for {lane sums} $lane_sums {
    lassign $sums count sum_x
    set centre [expr {$sum_x / $count}]
    set banks [expr {[dict size $lane_sums] == 1 ? {0 1} : [list $lane]}]
    set nearest ""
    foreach bank_index $banks {
        foreach inst $macros {
            if {[string first "u_lms/g_bank\[$bank_index\]." [plain_name $inst]] != 0} continue
            set box [$inst getBBox]
            set reach [expr {[$inst getOrient] eq "MY" ? $centre - [$box xMax] : [$box xMin] - $centre}]
            if {$nearest eq "" || abs($reach - $lane_reach / 2) < abs([lindex $nearest 1] - $lane_reach / 2)} {
                set nearest [list $bank_index $reach]
            }
        }
    }
    if {$nearest eq ""} {
        fail "lane $lane: no coefficient bank found"
        continue
    }
    lassign $nearest bank_index reach
    puts [format "lane %s: %d cells centred at x = %s um, %s um past the pins of coefficient bank %s" \
        $lane $count [um $centre] [um $reach] $bank_index]
    if {$reach < 0 || $reach > $lane_reach} {
        fail "lane $lane is centred [um $reach] um past the pins of coefficient bank $bank_index, not 0 to 40 um"
    }
}

# Pins by interface

set sides {
    smp_* north  clk north  rst_n north
    dac_* south
    lpb_* east
    axi_* west  aclk west  aresetn west  scan_* west
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set bpins [$bterm getBPins]
    if {$expected eq "" || [llength $bpins] != 1} {
        fail "port $name: no side for it, or [llength $bpins] pins"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {$side ne $expected} {
        fail "port $name is on the '$side' edge, not $expected"
    }
    if {$layer ni {M4 M5}} {
        fail "port $name is on $layer"
    }
    if {$name in {clk rst_n}} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
        if {abs($centre - $middle) > 0.05 * [$die dx]} {
            fail "port $name is not at the centre of the north edge"
        }
    }
}
foreach supply {VDD VSS} {
    if {[$block findBTerm $supply] eq "NULL"} {
        fail "no supply pin $supply"
    }
}

# Routing layers set in the flow

set tech [[ord::get_db] getTech]
set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "routing layers: $bottom to $top"
if {$bottom ne "M2" || $top ne "M7"} {
    fail "signals route on $bottom to $top, not M2 to M7"
}

# Scan chains

source flow/netlist_walk.tcl

proc is_port {object} {
    return [string match *dbBTerm* $object]
}

# Input pins and ports that a net reaches through repeaters
proc reached {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [driven_net $inst] ne "NULL"} {
            lappend found {*}[reached [driven_net $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# Clock port behind a flop's CLK pin, through clock gates and repeaters
proc clock_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net NULL
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
        } else {
            break
        }
    }
    return none
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# scan_en reaches every SE pin
set enabled [dict create]
foreach iterm [reached [[$block findBTerm scan_en] getNet]] {
    if {![is_port $iterm]} {
        dict set enabled [$iterm getInst] 1
    }
}
set missing 0
foreach flop $scan_flops {
    set se [[$flop findITerm SE] getNet]
    if {$se eq "NULL" || ![dict exists $enabled $flop]} {
        incr missing
    }
}
if {$missing} {
    fail "$missing scan flops have SE off scan_en"
}

set visited [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted [expr {$chain < 7 ? "clk" : "aclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set next {}
        set ports {}
        foreach target [reached $net] {
            if {[is_port $target]} {
                lappend ports [$target getName]
            } elseif {[[$target getMTerm] getName] eq "SI"} {
                lappend next [$target getInst]
            }
        }
        if {"scan_out\[$chain\]" in $ports && ![llength $next]} {
            set ended 1
            break
        }
        if {[llength $next] != 1} {
            fail "chain $chain breaks after $length flops ([llength $next] scan inputs next)"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $visited $flop]} {
            fail "chain $chain meets [plain_name $flop] a second time"
            break
        }
        dict set visited $flop $chain
        if {[clock_of $flop] ne $wanted} {
            fail "chain $chain holds [plain_name $flop] on [clock_of $flop], not $wanted"
        }
        set last $flop
        set net [[$flop findITerm QN] getNet]
        incr length
    }
    if {$ended && $last ne "" && [string match *stage1* [plain_name $last]]} {
        fail "chain $chain ends on a synchronizer's first stage, [plain_name $last]"
    }
    if {$ended && !$length} {
        fail "chain $chain is empty"
    }
    lappend lengths $length
}
puts "scan chains: [join $lengths { }] flops, [dict size $visited] of [llength $scan_flops] scan flops"
if {[dict size $visited] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are in no chain"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
