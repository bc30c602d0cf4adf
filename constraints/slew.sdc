# data slews
# Release 1.2 holds every net's transition to 1.0 ns. At the slow corner that is about an eighth of the
# 8.474 ns clock period. The kit's Liberty tables are characterized at input transitions of 0.64, 1.263
# and 2.507 ns, so below 1.0 ns every delay is interpolated inside the 0.64 to 1.263 ns step and never in
# the coarse last step up to the library's own limit of 2.507 ns. The clock trees are far below it.
set_max_transition 1.0 [current_design]
