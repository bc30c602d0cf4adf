source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# pixel input, west edge
set core_edge [at_mean_arrival clk]
set pixel_inputs [get_ports {px_in_valid px_in_sof px_in_eol px_in_data[*]}]
set_input_delay {*}$core_edge -max 3.8 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 3.8 [get_ports px_in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports px_in_ready]

# pixel output, east edge
set_input_delay {*}$core_edge -max 3.4 [get_ports px_out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports px_out_ready]
set pixel_outputs [get_ports {px_out_valid px_out_sof px_out_eol px_out_data[*]}]
set_output_delay {*}$core_edge -max 3.4 $pixel_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_outputs

# memory BIST control, north edge
set_input_delay {*}$core_edge -max 3.8 [get_ports {bist_en bist_start}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {bist_en bist_start}]
set_output_delay {*}$core_edge -max 3.8 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {bist_done bist_fail}]

# register bus and interrupt, north edge
set bus_edge [at_mean_arrival apb_pclk]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set bus_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$bus_edge -max 11.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 11.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# scan, at the share of the period that the ports have in shift (20 of 50 ns)
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.4 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3.4 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$bus_edge -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_edge -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[7]}]

# the register bus handshake and the status synchronizers cross between the asynchronous clocks
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# both resets are asserted asynchronously and released through synchronizers
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
# no hold check against an asynchronous reset edge
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
