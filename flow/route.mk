# routing
export PRE_GLOBAL_ROUTE_TCL = $(WFQ_FLOW)/global_route.tcl
