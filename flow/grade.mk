# The 135 MHz speed grade (release 2.0): release 1.3's floorplan, grid, pins, scan and tree settings,
# with the grade's constraints and its own steps for the supply taps, the BIST collars' placement and
# the clock tree's offsets. GRADE_SDC is the grade's flow constraints: the flow's with clk at 7.407 ns
# and the 1.0 ns maximum transition.
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

export SDC_FILE = $(GRADE_SDC)
export FLOW_SDC = $(SDC_FILE)
export LAYOUT_SDC = $(SDC_FILE)

# the supply taps and macro supply joints of release 1.1's supply ECO, made with the grid
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grade_supply.tcl
# each BIST collar's compare beside its read data registers, ahead of the scan stitch
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/grade_place.tcl
# the tree with the macros' clock pins set aside, joined ahead of their read gates after it is built
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/grade_clock_roots.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/grade_cts.tcl
