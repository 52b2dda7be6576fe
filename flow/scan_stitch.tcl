# Scan chains, stitched by placement order
#
# Chains 0 to 6 take the clk flops and chain 7 the aclk flops. The clk flops
# are cut into seven bands of equal count from south to north. Each chain runs
# east along the lower half of its band and back west along the upper half,
# so that both of its ends lie near the scan pins on the west edge. The chain
# inverts at every stage, since SDFH has only QN. No chain ends on the first
# stage of a synchronizer, whose output must feed its second stage alone.

set clk_chains 7

# Scan flops by the clock port that reaches their CLK pin, through clock
# gates, buffers and inverters
proc flops_of_clock {port} {
    global block
    set flops {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc west_to_east {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc south_to_north {a b} {
    return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

# Out east along the lower half, back west along the upper half
proc serpentine {flops} {
    set by_y [lsort -command south_to_north $flops]
    set half [expr {[llength $by_y] / 2}]
    set out [lrange $by_y 0 [expr {$half - 1}]]
    set back [lrange $by_y $half end]
    return [concat [lsort -command west_to_east $out] [lsort -decreasing -command west_to_east $back]]
}

proc is_first_stage {inst} {
    return [string match *stage1* [$inst getName]]
}

proc stitch {index flops} {
    global block
    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [is_first_stage [lindex $flops $last]]} {
        set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
        incr last -1
    }
    if {[is_first_stage [lindex $flops end]]} {
        error "scan chain $index can only end on a synchronizer's first stage"
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$count"]
            $output connect $net
        }
        set previous [$output getNet]
        incr count
    }

    # The last QN drives scan_out through a buffer of its own, in place of
    # whatever tied the output in the RTL.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$core xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan chain $index: $count flops"
}

set clk_flops [flops_of_clock clk]
set aclk_flops [flops_of_clock aclk]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $clk_flops] + [llength $aclk_flops] != $scan_flops} {
    error "scan flops: [llength $clk_flops] on clk and [llength $aclk_flops] on aclk, of $scan_flops"
}

set by_y [lsort -command south_to_north $clk_flops]
set total [llength $by_y]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last [expr {($chain + 1) * $total / $clk_chains - 1}]
    stitch $chain [serpentine [lrange $by_y $first $last]]
}
stitch 7 [serpentine $aclk_flops]
