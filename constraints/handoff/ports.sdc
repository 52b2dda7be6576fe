# Drive and load
# Every neighbour (playback engine, DAC serializer, capture path, AXI fabric)
# abuts the slice and drives a pin through its own port buffer, which is at
# most a BUFx4. The outside wire and receiver come to about 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# A budget counts from its clock's arrival at the register nearest the mean
# arrival of all the clock's registers, late for -max and early for -min, so
# an output's delay is its budget less that arrival. The arrivals balance
# the budgets of clk and aclk against the block's own tree.

# Samples, north edge
set_input_delay -clock clk -max [expr {$clk_late + 310}] [get_ports {smp_chan[*] smp_data[*] smp_start smp_valid}]
set_input_delay -clock clk -min [expr {$clk_early}] [get_ports {smp_chan[*] smp_data[*] smp_start smp_valid}]
set_output_delay -clock clk -max [expr {310 - $clk_late}] [get_ports smp_ready]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports smp_ready]

# DAC stream, south edge
set_input_delay -clock clk -max [expr {$clk_late + 355}] [get_ports dac_ready]
set_input_delay -clock clk -min [expr {$clk_early}] [get_ports dac_ready]
set_output_delay -clock clk -max [expr {355 - $clk_late}] [get_ports {dac_chan[*] dac_data[*] dac_valid}]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports {dac_chan[*] dac_data[*] dac_valid}]

# Loopback, east edge
set_input_delay -clock clk -max [expr {$clk_late + 490}] [get_ports {lpb_bin[*] lpb_chan[*] lpb_data[*] lpb_frame[*] lpb_valid}]
set_input_delay -clock clk -min [expr {$clk_early}] [get_ports {lpb_bin[*] lpb_chan[*] lpb_data[*] lpb_frame[*] lpb_valid}]
set_output_delay -clock clk -max [expr {490 - $clk_late}] [get_ports lpb_ready]
set_output_delay -clock clk -min [expr {-$clk_early}] [get_ports lpb_ready]

# AXI4-Lite, west edge
set_input_delay -clock aclk -max [expr {$aclk_late + 800}] [get_ports {axi_araddr[*] axi_arvalid axi_awaddr[*] axi_awvalid axi_bready axi_rready axi_wdata[*] axi_wstrb[*] axi_wvalid}]
set_input_delay -clock aclk -min [expr {$aclk_early}] [get_ports {axi_araddr[*] axi_arvalid axi_awaddr[*] axi_awvalid axi_bready axi_rready axi_wdata[*] axi_wstrb[*] axi_wvalid}]
set_output_delay -clock aclk -max [expr {800 - $aclk_late}] [get_ports {axi_arready axi_awready axi_bresp[*] axi_bvalid axi_rdata[*] axi_rresp[*] axi_rvalid axi_wready}]
set_output_delay -clock aclk -min [expr {-$aclk_early}] [get_ports {axi_arready axi_awready axi_bresp[*] axi_bvalid axi_rdata[*] axi_rresp[*] axi_rvalid axi_wready}]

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
