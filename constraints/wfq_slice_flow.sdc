# wfq_slice constraints for the flow (units ps and fF)

# The functional constraints with scan_en left free. Its net then gets a
# buffer tree from repair_design, and the shift paths get hold repair along
# with the functional ones. Sign-off holds scan_en by case analysis in each
# mode.
source $::env(WFQ_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# The selection root keeps 100 ps of slack for the metal-only tie-break, so
# the flow times every path through its half select 100 ps short. A
# set_max_delay takes no clock uncertainty, where the clock's setup check
# takes 35 ps, so the limit is the period less both: 1176 - 35 - 100. At
# 1,076 ps (period less the reserve alone) the flow met the limit and left
# 65.4 ps for sign-off at global route (run 22) and 86.3 ps on the routed
# block (run 18).
set_max_delay 1041 -through [get_nets u_select.u_root.take_half0]

# In B0 the tie-break gates take_half0 with key_equal and the turn flop,
# two gate levels inside that reserve. key_equal has no load in A0, so its
# driver gets a limit of its own: the time by which take_half0 must arrive,
# plus the part of the reserve that the gates and their wires leave over.
# Behind take_half0 the repaired bank sequencer's cone now reaches the tag
# banks' addresses. On run 44's A0, B0's ECO missed setup there by 20.9 ps
# at sign-off: key_equal came 610 ps after the launch edge (limit 605), the
# spare AO21 and inverter took 61 ps and their slower edge made the cone
# 14 ps slower, so key_equal had to come by 589 ps. The limit of 555 ps
# leaves about 30 ps of that (the flow read 5 ps less than sign-off there).
# The limit ends on an unclocked pin, so the launch clock's latency is left
# out, as it cancels on the clocked paths. OpenSTA warns that the pin is not
# a valid endpoint, and times it all the same.
set_max_delay 555 -ignore_clock_latency \
  -to [get_pins -of_objects [get_nets u_select.u_root.key_equal] -filter "direction == output"]

# From the flow's hold slack at global route to sign-off's, SRAM inputs lost
# up to 18 ps and flops up to 12 ps (run 13). The flow's hold margin covers
# the flops, and the SRAM clock pins ask 10 ps more hold than the clock's
# 8 ps. An uncertainty on a pin takes the place of the clock's for both
# checks, so the pins also get the clock's 35 ps of setup: with the hold
# value alone the flow timed every SRAM input without setup uncertainty.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells *u_macro] -filter "name == clk"]
set_clock_uncertainty -setup 35 [get_pins -of_objects [get_cells *u_macro] -filter "name == clk"]
