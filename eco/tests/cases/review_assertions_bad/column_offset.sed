# the third unit of a column pass runs in step with pairs 0 and 1, an offset of 0 instead of 1
s/^    return (lane \/ 2 == 2) || (lane \/ 2 >= PAIRS);$/    return 1'b0;/
