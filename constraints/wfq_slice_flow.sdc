# wfq_slice constraints for the flow (units ps and fF)

# The functional constraints with scan_en left free. Its net then gets a
# buffer tree from repair_design, and the shift paths get hold repair along
# with the functional ones. Sign-off holds scan_en by case analysis in each
# mode.
source $::env(WFQ_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# The selection root keeps 100 ps of slack for the metal-only tie-break, so
# the flow times every path through its half select 100 ps short.
set_max_delay 1076 -through [get_nets u_select.u_root.take_half0]
