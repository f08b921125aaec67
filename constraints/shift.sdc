# Nordend-SR scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add 20 ps between the two clocks on top of the usual margin. Their trees start at
# different ports, and the SoC only promises that skew between the ports.
foreach {from to} {core_clk reg_clk reg_clk core_clk} {
    set_clock_uncertainty -from $from -to $to -setup 48
    set_clock_uncertainty -from $from -to $to -hold 28
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Widen the derate on the line stores, which have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan chains 0 to 6 on core_clk
set core_outside [at_mean_arrival core_clk]

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Other core_clk ports
set pixel_inputs [get_ports {in_valid in_sof in_eol in_data[*] out_ready}]
set_input_delay {*}$core_outside -max 423 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs

set pixel_outputs [get_ports {in_ready out_valid out_sof out_eol out_data[*]}]
set_output_delay {*}$core_outside -max 376 $pixel_outputs
set_output_delay {*}$core_outside -min 0 $pixel_outputs

set_input_delay {*}$core_outside -max 470 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# Scan chain 7 on reg_clk
set reg_outside [at_mean_arrival reg_clk]

set_input_delay {*}$reg_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]

# Other reg_clk ports
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set_input_delay {*}$reg_outside -max 1035 $axi_inputs
set_input_delay {*}$reg_outside -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
    s_axi_rvalid s_axi_rresp[*] s_axi_rdata[*]}]
set_output_delay {*}$reg_outside -max 1035 $axi_outputs
set_output_delay {*}$reg_outside -min 0 $axi_outputs

set_input_delay {*}$reg_outside -max 941 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# Scan enable, both clocks
# The tester changes scan_en only between 4 and 6 ns after a rising shift clock edge, in the middle of the cycle,
# so the scan enable network is timed against both edges around it, for shift and for the capture cycle.
set_input_delay {*}$core_outside -max 6000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 4000 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 6000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 4000 -add_delay [get_ports scan_en]
