# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(WFQ_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(WFQ_FLOW)/detail_place.tcl
# Slew repair keeps 10% below each pin's limit: after detailed routing one
# pin read 0.3236 ns against the 0.32 ns limit in both modes (run 10), as the
# routed wires came out longer than placement's estimate.
export SLEW_MARGIN = 10
