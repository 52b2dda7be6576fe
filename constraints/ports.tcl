# Port drivers, loads and budgets, by interface. Times are counted from the
# mean clock arrival at the registers.

# Drive and load
# Every neighbour (playback engine, DAC serializer, capture path, AXI fabric)
# abuts the slice and drives a pin through its own port buffer, which is at
# most a BUFx4. The outside wire and receiver come to about 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports *]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

proc port_budget {clock_args pattern budget} {
    set inputs [get_ports -filter "direction == input" $pattern]
    set outputs [get_ports -filter "direction == output" $pattern]
    set_input_delay {*}$clock_args -max $budget $inputs
    set_input_delay {*}$clock_args -min 0 $inputs
    set_output_delay {*}$clock_args -max $budget $outputs
    set_output_delay {*}$clock_args -min 0 $outputs
}

# Samples, north edge
port_budget $outside smp_* 310

# DAC stream, south edge
port_budget $outside dac_* 355

# Loopback, east edge
port_budget $outside lpb_* 490

# AXI4-Lite, west edge
port_budget $axi_outside axi_* 800

# Scan, west edge
# Chains 0 to 6 hold clk flops and chain 7 the aclk ones. Each budget is 30%
# of the chain's clock period: 267 or 533 ps in functional mode, 3 ns in shift.
set scan_budget [expr {0.3 * [get_property [get_clocks clk] period]}]
set axi_scan_budget [expr {0.3 * [get_property [get_clocks aclk] period]}]
port_budget $outside {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} $scan_budget
port_budget $outside {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} $scan_budget
port_budget $axi_outside {scan_in[7] scan_out[7]} $axi_scan_budget
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$axi_outside -max $axi_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$axi_outside -min 0 [get_ports scan_en] -add_delay

# Resets
# rst_n and aresetn are asynchronous and enter only the two-flop
# synchronizers (xpc_reset_sync). The zero input delay gives each an arrival
# for its bound below and stands for no outside timing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports aresetn]
# Bound the wire from rst_n to the first synchronizer stage to one clk period,
# counted without clock latency, so that its arrival is known.
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n]
# The first stage may sample rst_n in either cycle, so hold does not apply.
set_false_path -hold -from [get_ports rst_n]
# Bound the wire from aresetn to the first synchronizer stage to one clk
# period, counted without clock latency, so that its arrival is known.
set_max_delay -ignore_clock_latency 889 -from [get_ports aresetn]
# The first stage may sample aresetn in either cycle, so hold does not apply.
set_false_path -hold -from [get_ports aresetn]
