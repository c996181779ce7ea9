# C0 routing, ECO and GDS: the Makefile's stages with C0's settings

.PHONY: c0-route c0-eco c0-final

# Each stage leaves the time and peak memory of its last make in
# $(C0_FLOW)/STAGE.time, like the stages before it.
c0-route c0-eco c0-final: $(C0_TREE)/patched
	mkdir -p $(C0_FLOW) && /usr/bin/time -v -o $(C0_FLOW)/$(@:c0-%=%).time $(MAKE) --no-print-directory $(C0_FLOW_VARS) $(@:c0-%=%)
