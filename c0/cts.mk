# clock tree
export PRE_CTS_TCL = $(C0_FLOW)/cts.tcl

# Buffers are LVT like the flops, from BUFx4 to BUFx12 for the levels, and
# the tree builder picks BUFx8 for the leaves. A leaf of 30 SDFHx1 clock
# pins (14.7 fF) and the wire of a 40 um cluster reads under 40 ps at the
# pins at TT, inside sign-off's 60 ps. The trunk gets BUFx16f.
#
# The clock gates are the tree's other sinks (2.2 fF each). The tree builder
# grouped them by four within 168 um, and at eight within 50 um their leaf
# wires shorten and one level of buffers goes.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
	-root_buf BUFx16f_ASAP7_75t_L \
	-sink_clustering_size 30 \
	-sink_clustering_max_diameter 40 \
	-macro_clustering_size 8 \
	-macro_clustering_max_diameter 50
export POST_CTS_TCL = $(C0_FLOW)/cts_repair.tcl

# Root trim below the clock port buffer (cts_repair.tcl). On run 1's tree
# with SLVT above the gates, against A0's mean flop arrival on placement
# parasitics, a BUFx4 read +12, -1 and -9 ps at SS, TT and FF, a BUFx8 -3,
# -11 and -15: no one cell meets all three corners within 10 ps, since the
# trim scales more from FF to SS than the gap does.
export C0_ROOT_TRIM = BUFx4_ASAP7_75t_L
