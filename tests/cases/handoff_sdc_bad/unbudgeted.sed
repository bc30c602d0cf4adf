# the budgets of px_in_sof left out, so that nothing times the input
/set_input_delay .*\[get_ports {px_in_sof}\]/d
