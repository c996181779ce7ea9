# After global placement: A0's supplies, spares and chains, with C0's
# chains then put in location order

source $::env(WFQ_FLOW)/supplies.tcl
source $::env(WFQ_FLOW)/spares.tcl
source $::env(WFQ_FLOW)/scan_stitch.tcl
source $::env(C0_FLOW)/scan_location.tcl
detailed_placement
check_placement
