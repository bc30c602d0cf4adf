include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the layout constraints, read again once the tree is built
export LAYOUT_SDC = $(SDC_FILE)

# clock tree: IHP's fanout limit of 8 binds the leaves. No distance between buffers is set, because
# 160 um made a tree of 36 levels across the 3.9 mm core.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_roots.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# hold repair, with the margin that the SRAM inputs need at the fast corner
export HOLD_SLACK_MARGIN = 0.1

# global route: the floorplan stores the layer adjustments of flow/fastroute.tcl in the database,
# so the route's own are given again before it
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl

# fill cells without decap, which breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# the GDS is merged with the macros' own
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
