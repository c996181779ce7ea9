# wfq_slice C0 settings: A0's, with C0's constraints, floorplan and clock tree

include $(dir $(DESIGN_CONFIG))../flow/config.mk

export C0_FLOW = $(PROJECT_DIR)/c0

# constraints without the root's reserve
export WFQ_SDC = $(C0_FLOW)/flow.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(C0_FLOW)/floorplan.tcl

# placement: chains in location order until the tree
export POST_GLOBAL_PLACE_TCL = $(C0_FLOW)/post_global_place.tcl

# clock tree
include $(C0_FLOW)/cts.mk
