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
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 990 "after the second slew repair: [sta::max_slew_violation_count] pins over their slew limit"
