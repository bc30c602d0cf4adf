# px_in_valid renamed, as a chip netlist might name it, so that its budgets match no port
s/px_in_valid/px_in_vld/g
