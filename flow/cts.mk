# clock tree
export PRE_CTS_TCL = $(WFQ_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WFQ_FLOW)/cts_repair.tcl

# The tree builder is not told about the macros. Told, it moved branch
# buffers off the tag banks to the far side of a bank pair, and the east
# channel's leaf buffers then hung on 100 to 128 ps of wire (173 ps of skew).
# The tree runs on M4 to M6, and M5 and M6 cross the banks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
