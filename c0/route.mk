# C0 routing, ECO and GDS: the Makefile's stages with C0's settings

.PHONY: c0-route c0-eco c0-final

# Each stage leaves the time and peak memory of its last make in
# $(C0_FLOW)/STAGE.time, like the stages before it.
# The routed ECO stage first swaps late gated branches of the tree to SLVT
# (c0/eco_clock.tcl), for the skew target.
C0_ECO_VARS = ECO_CLOCK_SCRIPT=c0/eco_clock.tcl ECO_EXTRA_INPUTS=c0/eco_clock.tcl

c0-route c0-eco c0-final: $(C0_TREE)/patched
	mkdir -p $(C0_FLOW) && /usr/bin/time -v -o $(C0_FLOW)/$(@:c0-%=%).time $(MAKE) --no-print-directory $(C0_FLOW_VARS) $(C0_ECO_VARS) $(@:c0-%=%)
