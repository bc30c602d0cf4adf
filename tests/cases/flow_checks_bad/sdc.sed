# pixel outputs left without a budget, and a port name that matches nothing
/^set_output_delay .*\$pixel_outputs$/d
s/^set_load 0.020 \[all_outputs\]/set_load 0.020 [all_outputs]\nset_input_delay -clock clk 1.0 [get_ports px_in_spare]/
