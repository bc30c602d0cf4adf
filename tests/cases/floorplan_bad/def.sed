# GRID2 turned to face the die edge instead of the band
s/^\(    - u_grid_bank\\\[2\\\]\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
# px_out_valid moved down to Metal2
/^    - px_out_valid + NET/,/;/ s/LAYER Metal3/LAYER Metal2/
# the gamma table's active registers moved to the south-west corner, away from their readers
s/^\(    - u_regs\.gamma_entry\S*\.active_\S* sg13g2_sdf\S* + PLACED ( \)[0-9]* [0-9]*/\1100000 100000/
