# every supply tap pin 2 um wide instead of 4, too narrow for a second column of TopVia2 cuts
s/+ LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )$/+ LAYER TopMetal1 ( -1000 -2000 ) ( 1000 2000 )/
