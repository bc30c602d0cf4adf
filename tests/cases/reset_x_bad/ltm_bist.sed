# bist_fail left out of the reset, so that it holds an unknown value until the first BIST run
0,/^      bist_fail <= 1'b0;$/{//d}
