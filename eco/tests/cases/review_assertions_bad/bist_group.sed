# GRID4 joins the first BIST group, which then tests five macros at once
s/^      2'd0: group_sel = 10'b00_0000_1111;$/      2'd0: group_sel = 10'b00_0001_1111;/
