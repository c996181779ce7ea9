# wfq_slice C0 constraints for the flow (units ps and fF)

# The functional constraints with scan_en left free. Its net then gets a
# buffer tree from repair_design, and the shift paths get hold repair along
# with the functional ones. Sign-off holds scan_en by case analysis in each
# mode.
source $::env(WFQ_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# The tie-break is built in the RTL, so the selection root keeps no reserve
# and is timed at the period like every other path.

# SRAM clock pins ask 10 ps more hold than the clock's 8 ps, and their
# inputs lost up to 18 ps of hold slack from the flow's global route to
# sign-off in A0 (run 13).
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells *u_macro] -filter "name == clk"]
