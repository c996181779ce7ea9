# After global routing: the slew repair once more, on the final global routes
#
# The stage repairs slew before it repairs timing and hold, and those later
# steps can take buffers out of a net or load it more. In run 22 (which step
# did it was not traced) the stage left one enable of the grant queue, 91
# loads on a BUFx5, at 347 ps of slew on global route parasitics, and
# sign-off read 333 ps against the 320 ps limit at SS; the stage's database
# held 85 pins over the limit. The same repair run again on that database
# split the net with two buffers and left no pin over the limit, and the
# worst setup slack went from -4.5 to -0.8 ps (record 22). Cells that move
# are legalized, and the nets they touch are routed again incrementally
# before the database is written.
#
# This second repair keeps 20% below each limit, against the 10% of the
# stage before it. On run 46's A0 it left no pin over the limit on global
# route parasitics, yet after detailed routing one placement buffer's net
# (a BUFx5 in SLVT with 54 loads over 34 um, its driver at one end) read
# 328.2 ps at FF and 323.4 at SS against 320: the routed wire read at least
# 14% more than the estimate of this stage, more than the 10% kept.
estimate_parasitics -global_routing
global_route -start_incremental
set ::env(SLEW_MARGIN) 20
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 990 "after the second slew repair: [sta::max_slew_violation_count] pins over their slew limit"
