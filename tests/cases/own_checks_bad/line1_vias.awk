# the currents of the Via4 arrays that line1_vias.sed takes out
BEGIN { FS = "," }
NR > 1 && net == "VDD" && $1 != $4 && ($1 == "Metal4" || $4 == "Metal4") && $2 < 795 && $3 > 436.6 && $3 < 438 { next }
{ print }
