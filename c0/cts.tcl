# Clock tree settings of C0

source $::env(WFQ_FLOW)/cts.tcl

# Each clock gate drives its register group directly, or through the one
# leaf buffer that cts_repair.tcl adds, so the tree builder gets no net
# behind a gate. Left to itself it put a root buffer and four H-tree
# buffers under every gate (640 BUFx24 in A0).
set gated_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == GCLK"]]
set_cts_config -skip_nets $gated_nets
utl::info FLW 974 "[llength $gated_nets] gated clock nets left to their gates"
