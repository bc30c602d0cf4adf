# the budgets of px_out_valid left out, so that the output is unconstrained
/set_output_delay .*\[get_ports {px_out_valid}\]/d
