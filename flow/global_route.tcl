# Before global routing

# Signals stay on M2 to M7, and the clock tree on M4 to M6.
#
# Over the tag banks M6 is the only horizontal layer, since the SRAMs block
# M1 to M4. Held to M5 and M6, the tree put all its horizontal runs on M6,
# and global route took the tree nets that cross banks 2 to 5 around the
# bank stack instead of over it (runs 13 and 16). M4 has the width and
# resistance of M5, which the tree builder assumes, so the runs outside the
# banks now go on M4 and leave M6 over the banks to the crossings.
set_routing_layers -signal M2-M7 -clock M4-M6

# hold repair after global route may use the delay cells too
source $::env(WFQ_FLOW)/hold_cells.tcl
