# Cell kinds and output nets for walks through the database's netlist

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINV)} [master_of $inst]]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
