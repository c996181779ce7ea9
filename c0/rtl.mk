# C0 sources: B0's patches and C0's own on a copy

C0_TREE = $(C0)/tree
C0_PATCHES = $(ECO_PATCHES) c0/rtl.patch
C0_BENCH_FILES = c0/gate_checks.sv

.PHONY: c0-rtl c0-design

c0-rtl: $(C0_TREE)/patched

$(C0)/tree.inputs: FORCE
	$(call eco_stamp,$(ECO_SOURCES) $(C0_PATCHES) eco/eco.mk c0/rtl.mk)

$(C0_TREE)/patched: $(C0)/tree.inputs
	$(call eco_copy,$(C0_TREE),$(C0_PATCHES))
	touch $@

# The design for the sign-off command: the copy's design JSON with its paths
# moved into the copy, and C0's own bench file after the locked ones
C0_DESIGN = $(C0)/wfq_slice_c0.json

c0-design: $(C0_DESIGN)

$(C0_DESIGN): $(C0_TREE)/patched $(C0_BENCH_FILES) scripts/eco_design.py
	$(PYTHON_EXE) scripts/eco_design.py $(C0_TREE) $@.$$$$ $(C0_BENCH_FILES) && mv $@.$$$$ $@
