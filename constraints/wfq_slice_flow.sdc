# wfq_slice constraints for the flow (units ps and fF)

# The functional constraints with scan_en left free. Its net then gets a
# buffer tree from repair_design, and the shift paths get hold repair along
# with the functional ones. Sign-off holds scan_en by case analysis in each
# mode.
source $::env(WFQ_FUNC_SDC)
unset_case_analysis [get_ports scan_en]
