# routing
export PRE_GLOBAL_ROUTE_TCL = $(WFQ_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(WFQ_FLOW)/post_global_route.tcl
# Detailed routing ends after 20 passes: in run 09 the count of faults stood
# at 4 from the 6th pass to the 64th, about 55 minutes for no gain.
export DETAILED_ROUTE_END_ITERATION = 20
