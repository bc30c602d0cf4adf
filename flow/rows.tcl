# no rows within 4 um of a macro, so that no cell or filler lands in the gaps between macros
cut_rows -halo_width_x 4.0 -halo_width_y 4.0
