set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_LAYOUT)

# parasitics before the constraints, as at sign-off, so that the mean arrival is taken on the extracted tree
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# With every corner loaded, the budgets' reference pin is the register nearest the mean arrival at all
# three at once, so one file serves every corner.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 6 $::env(VIEWS_SDC)
