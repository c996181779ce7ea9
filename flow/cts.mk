# clock tree
export PRE_CTS_TCL = $(WFQ_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WFQ_FLOW)/cts_repair.tcl
