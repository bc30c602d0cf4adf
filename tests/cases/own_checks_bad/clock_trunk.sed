# ten times the extracted wire capacitance of every net
s/^\*C_UNIT 1 PF$/*C_UNIT 10 PF/
