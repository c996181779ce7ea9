# floorplan
export PRE_FLOORPLAN_TCL = $(WFQ_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(WFQ_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(WFQ_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(WFQ_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(WFQ_FLOW)/pdn.tcl
export POST_PDN_TCL = $(WFQ_FLOW)/m7_reserve.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
