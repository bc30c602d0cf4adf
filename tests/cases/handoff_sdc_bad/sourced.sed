# the mode constraints' helper sourced again by its path on the build machine
1a source /opt/signoff/sdc.tcl
