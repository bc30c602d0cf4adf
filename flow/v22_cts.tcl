# release 2.2's tree: the grade's steps, then the trunk rule on every clock's trunk
source $::env(FLOW_SCRIPTS)/grade_cts.tcl
source $::env(FLOW_SCRIPTS)/clock_trunks.tcl
