# the Via4 arrays on LINE1's short VDD! pins taken out again, as before the supply ECO
/ 437305 ) via4_5_2810_1200_2_6_480_480$/d
s/^ *NEW Metal4 0 + SHAPE STRIPE ( [0-9]* 437305 ) via4_5_2810_1200_2_6_480_480 ;$/      ;/
