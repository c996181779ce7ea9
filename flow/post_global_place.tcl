# After global placement: spare cell groups, then scan chains by location
source $::env(WFQ_FLOW)/spares.tcl
source $::env(WFQ_FLOW)/scan_stitch.tcl
