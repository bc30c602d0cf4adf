# the second port of the unpaired lane issues its writes as reads
s/^      assign lane_we\[LANES\] = extra_req;$/      assign lane_we[LANES] = 1'b0;/
