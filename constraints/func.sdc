# CLOCKS
# clk and aclk come from one source outside the block with rising edges
# aligned, so both are timed together and no exception stands between them.
create_clock -name clk -period 8.695 -waveform {0 4.3475} [get_ports clk]
create_clock -name aclk -period 17.39 -waveform {0 8.695} [get_ports aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and aclk enter on separate ports, and the divider outside the block may
# put either edge up to 0.2 ns ahead of the other. That skew is added to the
# uncertainty of every path between them, both ways, and chip integration
# must hold the two ports within it.
set port_skew 0.2
set_clock_uncertainty -setup [expr {0.26 + $port_skew}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup [expr {0.26 + $port_skew}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks aclk] -to [get_clocks clk]

# MODE
# Scan shift is off in functional mode, which holds the scan muxes on
# their data inputs and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_inputs]
set_load 0.030 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# samples
set sample_inputs [get_ports {smp_valid smp_channel[*] smp_i[*] smp_q[*] smp_first smp_burst[*]}]
set_input_delay {*}$core -max 3.5 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max 3.5 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# descriptors
set descriptor_inputs [get_ports {dsc_valid dsc_data[*]}]
set_input_delay {*}$core -max 4.3 $descriptor_inputs
set_input_delay {*}$core -min 0.0 $descriptor_inputs
set_output_delay {*}$core -max 4.3 [get_ports dsc_ready]
set_output_delay {*}$core -min 0.0 [get_ports dsc_ready]

# decisions
set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -max 3.9 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core -max 3.9 $decision_outputs
set_output_delay {*}$core -min 0.0 $decision_outputs

# core reset and scan on clk
# Chains 0 to 6 hold the clk registers.
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.3 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 4.3 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AXI4-Lite on aclk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 8.7 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 8.7 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# AXI reset and scan on aclk
# Chain 7 holds the aclk registers.
set_input_delay {*}$axi -max 4.3 [get_ports {aresetn scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {aresetn scan_in[7]}]
set_output_delay {*}$axi -max 4.3 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]
