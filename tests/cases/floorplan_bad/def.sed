# GRID2 turned to face the die edge instead of the band
s/^\(    - u_grid_bank\\\[2\\\]\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
# px_out_valid moved down to Metal2
/^    - px_out_valid + NET/,/;/ s/LAYER Metal3/LAYER Metal2/
