# Fluteon-XLAT functional mode

# Define clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan and test controls off. Functional mode never shifts, and with scan_mode low each port reset reaches the logic only through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10%, since their Liberty has a typical view only
set macros [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_* -filter "direction == output"]

# Load the mean-arrival helper
source /opt/signoff/sdc.tcl

# Budget ingress AXI4-Stream on clk
set outside [at_mean_arrival clk]
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$outside -max 400 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Budget egress AXI4-Stream on clk
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$outside -max 500 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Budget scan ports of the clk chains
# Give the scan ports 40% of their clock's period, the share they get in shift mode. scan_en is low here, so these paths only need a bound.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Budget APB on pclk
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr}]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Budget the scan port of the pclk chain
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Bound asynchronous resets
# Limit rst_n to 1 ns into its synchronizer, its only load while scan_mode is low. The port is asynchronous, so it has no input delay and no hold check.
set clk_reset_sync [get_pins {u_clk_reset_sync.stage1_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $clk_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_sync

# Limit presetn to 1 ns into its synchronizers on pclk and on clk, for the same reason.
set presetn_sync [get_pins {u_pclk_reset_sync.stage1_q*/D u_apb_reset_sync.stage1_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to $presetn_sync
set_false_path -hold -from [get_ports presetn] -to $presetn_sync

# Bound APB crossings from pclk to clk
# Limit the request into its synchronizer to 1 ns. clk and pclk are asynchronous, so no hold relation exists.
set request_sync [get_pins {u_register_file.u_request_sync.stage1_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Limit the held access fields to 1 ns into clk. The APB slave holds them from before the request rises until the acknowledge returns, and clk copies them only on the synchronized request.
set access_registers [get_cells {u_apb_slave.address_q* u_apb_slave.write_q* u_apb_slave.write_data_q*}]
set_max_delay 1000 -ignore_clock_latency -from $access_registers -to [get_clocks clk]
set_false_path -hold -from $access_registers -to [get_clocks clk]

# Bound APB crossings from clk to pclk
# Limit acknowledge and busy into their synchronizers to 1 ns, with no hold relation between the clocks.
set handshake_sync [get_pins {u_apb_slave.u_acknowledge_sync.stage1_q*/D u_apb_slave.u_busy_sync.stage1_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $handshake_sync
set_false_path -hold -from [get_clocks clk] -to $handshake_sync

# Limit the held response to 1 ns into pclk. The register file holds it from before the acknowledge rises until the next access, and pclk captures it only on the synchronized acknowledge.
set response_registers [get_cells {u_register_file.read_data_q* u_register_file.read_error_q*}]
set_max_delay 1000 -ignore_clock_latency -from $response_registers -to [get_clocks pclk]
set_false_path -hold -from $response_registers -to [get_clocks pclk]
