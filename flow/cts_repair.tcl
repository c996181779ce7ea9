# Repair after the clock tree

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)

# scan_en is released for repair, so that shift paths get their hold buffers
# along with the functional ones.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
