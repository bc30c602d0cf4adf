# grid macro 3 removed, about 150,000 um2 of the core
/^    - u_grid_bank\\\[3\\\]\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist /d
