# After global placement: supplies, spare cell groups, scan chains by
# location, then a first legalization, so that the chains and spares are
# judged on legal places and repair starts from them.
source $::env(WFQ_FLOW)/supplies.tcl
source $::env(WFQ_FLOW)/spares.tcl
source $::env(WFQ_FLOW)/scan_stitch.tcl
detailed_placement
check_placement
