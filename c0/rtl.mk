# C0 sources: B0's patches and C0's own on a copy

C0_TREE = $(C0)/tree
C0_PATCHES = $(ECO_PATCHES) c0/rtl.patch

.PHONY: c0-rtl c0-design

c0-rtl: $(C0_TREE)/patched

$(C0)/tree.inputs: FORCE
	$(call eco_stamp,$(ECO_SOURCES) $(C0_PATCHES) eco/eco.mk c0/rtl.mk)

$(C0_TREE)/patched: $(C0)/tree.inputs
	$(call eco_copy,$(C0_TREE),$(C0_PATCHES))
	touch $@

# The design for the sign-off command: the copy's design JSON with its paths
# moved into the copy. Its bench is B0's as it stands, since the command's
# design check refuses a bind in a bench file and its mutant runs drop
# assertions. The gate checks run on their own, in c0/bench.mk.
C0_DESIGN = $(C0)/wfq_slice_c0.json

c0-design: $(C0_DESIGN)

$(C0_DESIGN): $(C0_TREE)/patched scripts/eco_design.py
	$(PYTHON_EXE) scripts/eco_design.py $(C0_TREE) $@.$$$$ && mv $@.$$$$ $@
