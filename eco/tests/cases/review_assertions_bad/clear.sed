# the grid clear writes all eight banks at once instead of four at a time
s/^      clear_hit\[b\] = clear_active & (clear_high == b\[2\]);$/      clear_hit[b] = clear_active;/
