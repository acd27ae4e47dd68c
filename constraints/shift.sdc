# CLOCKS
# The tester drives both clocks at 25 MHz in phase.
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock ports may be up to 0.2 ns apart in shift as in functional
# mode, so paths between the clocks get the same allowance.
set port_skew 0.2
set_clock_uncertainty -setup [expr {0.26 + $port_skew}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup [expr {0.26 + $port_skew}] -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks aclk] -to [get_clocks clk]

# MODE
# Scan shift holds every scan mux on its scan input and opens every clock
# gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# clk ports, with scan chains 0 to 6
set core_inputs [get_ports {rst_n scan_en smp_valid smp_channel[*] smp_i[*] smp_q[*] smp_first smp_burst[*] dsc_valid dsc_data[*] dec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {smp_ready dsc_ready dec_valid dec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# aclk ports, with scan chain 7
set axi_inputs [get_ports {aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[7]}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
