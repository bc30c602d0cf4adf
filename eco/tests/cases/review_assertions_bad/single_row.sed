# the second pixel path port reads on a clamped last cell row too, where both ports address one row
s/^      pp_rd_req\[1\] <= (regular_read & ~single_row) | /      pp_rd_req[1] <= regular_read | /
