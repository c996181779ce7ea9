# Before global routing

# Signals stay on M2 to M7, and the clock tree on M5 and M6.
set_routing_layers -signal M2-M7 -clock M5-M6

# hold repair after global route may use the delay cells too
source $::env(WFQ_FLOW)/hold_cells.tcl
