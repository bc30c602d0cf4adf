# a column sweep lasts GH cycles, not padded to a multiple of four
s/^  assign sweep_last = column_pass ? {gh_last\[6:2\], 2'b11} : {gwc_last\[5:1\], 2'b11};$/  assign sweep_last = column_pass ? gh_last : {gwc_last[5:1], 2'b11};/
