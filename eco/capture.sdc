# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name apb_pclk -period 50.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan capture
set_case_analysis 1 [get_ports scan_mode]
# The clock gates take their test enable from scan_en, so in capture they follow their own enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets count from a register at the mean clock arrival, named here instead of found by the sign-off
# procedure that the mode files source. On the release 1.0 layout these two lie within 1 ps (clk) and
# 5 ps (apb_pclk) of the mean of the registers at the slow and fast corners.
set core_reference [get_pins {u_regs.gamma_entry[1].shadow_slope[5]$_DFF_PN0_/CLK}]
set bus_reference [get_pins {u_apb_if.write_data[26]$_DFF_P_/CLK}]

# The tester drives and strobes every port at the shift clock in capture, so each one gets the 20 ns
# budget of the scan ports, which is larger than its functional one.
set core_inputs [get_ports {px_in_valid px_in_sof px_in_eol px_in_data[*] px_out_ready bist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {px_in_ready px_out_valid px_out_sof px_out_eol px_out_data[*] bist_done bist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -reference_pin $core_reference -max 20.0 $core_inputs
set_input_delay -clock clk -reference_pin $core_reference -min 0.0 $core_inputs
set_output_delay -clock clk -reference_pin $core_reference -max 20.0 $core_outputs
set_output_delay -clock clk -reference_pin $core_reference -min 0.0 $core_outputs

# register bus ports and chain 7
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_input_delay -clock apb_pclk -reference_pin $bus_reference -max 20.0 $bus_inputs
set_input_delay -clock apb_pclk -reference_pin $bus_reference -min 0.0 $bus_inputs
set_output_delay -clock apb_pclk -reference_pin $bus_reference -max 20.0 $bus_outputs
set_output_delay -clock apb_pclk -reference_pin $bus_reference -min 0.0 $bus_outputs

# the register bus handshake and the status synchronizers cross between the asynchronous clocks
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# In scan mode the reset pins bypass their synchronizers and also reach the test enable of every clock
# gate. A zero delay on each pin's own clock gives those paths a launch, so that they are held to the
# 8 ns bound below instead of being left unconstrained.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# no hold check against an asynchronous reset edge
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
