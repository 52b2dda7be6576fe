# Walks from a hold buffer to its loads and back to its launching pin,
# through buffers and inverters

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "out" && [$iterm isOutputSignal]} {
            return $iterm
        }
        if {$direction eq "in" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [pin_of $inst out]
        if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[loads_of [$output getNet]]
        } else {
            lappend found $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend found port
    }
    return $found
}

proc launch_of {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return $driver
        }
        set net [[pin_of $inst in] getNet]
    }
}
