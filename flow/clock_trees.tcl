# Leaf net of a register clock pin, and the tree that drives it: the clock
# gate instance, or the port for a free tree
proc clock_source {pin} {
    set net [get_nets -of_objects $pin]
    set leaf [get_full_name $net]
    for {set depth 0} {$depth < 40} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            set ports [get_ports -quiet -of_objects $net]
            if {[llength $ports]} {
                return [list $leaf "free:[get_full_name [lindex $ports 0]]"]
            }
            return [list $leaf "undriven"]
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [list $leaf "gate:[get_full_name $cell]"]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list $leaf "cell:[get_full_name $cell]"]
        }
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        set net [get_nets -of_objects $input]
    }
    return [list $leaf "deep"]
}
