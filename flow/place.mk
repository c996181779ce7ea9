# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(WFQ_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(WFQ_FLOW)/detail_place.tcl
