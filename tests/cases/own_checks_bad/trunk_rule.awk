# the rule taken off the net on port apb_pclk
/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && /^ *- / { inside = ($2 == "apb_pclk") }
inside && /NONDEFAULTRULE clock_trunk/ { sub(/ *\+ NONDEFAULTRULE clock_trunk/, "") }
{ print }
