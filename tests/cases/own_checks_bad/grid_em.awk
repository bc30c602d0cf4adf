# the first Metal5 segment of VDD given 10 mA, 3.1 mA/um on a 4 um strap at 1.25 times
BEGIN { FS = OFS = "," }
net == "VDD" && !done && $1 == "Metal5" && $4 == "Metal5" { $7 = "1.000e-02"; done = 1 }
{ print }
