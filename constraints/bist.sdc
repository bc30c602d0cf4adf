source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# BIST mode holds the scan controls low
set_case_analysis 0 [get_ports scan_mode]
# scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]
# BIST mode runs the March test through the macros
set_case_analysis 1 [get_ports bist_en]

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
set_input_delay {*}$core_edge -max 3.8 [get_ports bist_start]
set_input_delay {*}$core_edge -min 0.0 [get_ports bist_start]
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

# scan ports carry nothing outside shift, so their paths are only bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no hold check on the idle scan ports
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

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
