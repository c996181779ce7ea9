# Before detailed placement
source $::env(WFQ_FLOW)/supplies.tcl
