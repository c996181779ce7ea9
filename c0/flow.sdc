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
# sign-off in A0 (run 13). An uncertainty on a pin takes the place of the
# clock's for both checks, so the pins also get the clock's 35 ps of setup:
# with the hold value alone, the flow timed the SRAM inputs without setup
# uncertainty, and run 44's routed C0 met setup in the flow's ECO stage
# (+0.4 ps) but missed it by 24.4 ps at sign-off, from a stage-2 index
# register to tag bank 7's address.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells *u_macro] -filter "name == clk"]
set_clock_uncertainty -setup 35 [get_pins -of_objects [get_cells *u_macro] -filter "name == clk"]
