# Clock arrivals that the port budgets count from, at one corner

source flow/handoff/libraries.tcl
suppress_message STA 1212
set corner $::env(CORNER)
read_corner_libraries $corner
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "worst setup slack [format %.3f [worst_slack -max]] ps, worst hold slack [format %.3f [worst_slack -min]] ps"

# Reference registers
# The flow's constraints name them by -reference_pin, so they are read back
# from the constraints as the timer holds them.
write_sdc -no_timestamp -digits 6 $::env(WORK)/flow_func_$corner.sdc
set file [open $::env(WORK)/flow_func_$corner.sdc]
set effective [read $file]
close $file

set out [open $::env(ARRIVAL) w]
foreach clock {clk aclk} {
    set pattern [format {set_input_delay \S+ -clock \[get_clocks \{%s\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp $pattern $effective -> name]} {
        error "no input delay of $clock counts from a register"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name" }
    set early [format %.3f [get_property $pin arrival_min_rise]]
    set late [format %.3f [get_property $pin arrival_max_rise]]
    puts $out [list $clock $name $early $late]
    puts "$clock at $name: early $early ps, late $late ps, mean of all registers [format %.3f [mean_clock_arrival $clock]] ps"
}
close $out
