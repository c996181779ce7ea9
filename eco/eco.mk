# The B0 stepping as patches on a copy of the A0 sources, with its bench
# and the gate count of each change

ECO ?= build/eco
ECO_TREE = $(ECO)/tree
ECO_PATCHES = eco/b0_rtl.patch eco/b0_tb.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/*.sv model/*.v constraints/*.sdc)) design.json \
	signoff/wfq_slice.toml signoff/wfq_slice.limits.toml doc/specification.rst flow/config.mk

.PHONY: eco-rtl eco-bench eco-gates test-eco-gates test-eco-bench

# The stamp holds the hashes of the inputs and is rewritten only when they
# change, so the copy is remade on new content and never on a new date.
define eco_stamp
	@mkdir -p $(@D); next=$@.$$$$; \
	{ sha256sum $(1); echo 'DONT_USE=$(DONT_USE)'; } > $$next; \
	if cmp -s $$next $@; then rm -f $$next; else mv $$next $@; echo "$@ changed"; fi
endef

# copy of the sources with patches on it; $(1) is the folder, $(2) the patches
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(ECO_SOURCES) $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
endef

# B0 sources
eco-rtl: $(ECO_TREE)/patched

$(ECO)/tree.inputs: FORCE
	$(call eco_stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk)

$(ECO_TREE)/patched: $(ECO)/tree.inputs
	$(call eco_copy,$(ECO_TREE),$(ECO_PATCHES))
	touch $@

# The bench, run by the sign-off command inside the copy. The lock check is
# left out because it looks for the locked files beside the copy, where
# there are none.
eco-bench: $(ECO_TREE)/patched
	cd $(ECO_TREE) && signoff run signoff/wfq_slice.toml --only design,bench --out $(abspath $(ECO))/bench

# The B0 bench must fail on the A0 RTL, in the tie and flag checks.
test-eco-bench:
	$(call eco_copy,$(ECO)/a0_rtl,eco/b0_tb.patch)
	@if (cd $(ECO)/a0_rtl && signoff run signoff/wfq_slice.toml --only design,bench \
	    --out $(abspath $(ECO))/a0_rtl_bench) > $(ECO)/a0_rtl_bench.log 2>&1; then \
	  tail -5 $(ECO)/a0_rtl_bench.log; echo "the B0 bench passed the A0 RTL"; exit 1; \
	elif grep -q 'a tie at the root went to half' $(ECO)/a0_rtl_bench/bench/run.test=same_group.log && \
	    grep -q 'expected bit 1 1' $(ECO)/a0_rtl_bench/bench/run.test=event_rules.log; then \
	  grep -h -m 2 '^ERROR' $(ECO)/a0_rtl_bench/bench/run.test=same_group.log \
	    $(ECO)/a0_rtl_bench/bench/run.test=event_rules.log; \
	  echo "the B0 bench failed on the A0 RTL as it must"; \
	else \
	  tail -20 $(ECO)/a0_rtl_bench.log; echo "the B0 bench failed on the A0 RTL for another reason"; exit 1; \
	fi

# Gate counts. Both revisions are synthesised alike, with hierarchy kept,
# against the SS RVT libraries. Each change keeps its logic in a module of
# its own, whose cells are the spare cells that it takes, and the net
# difference over every file that it touches is held to the same budget.
ECO_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(ECO)/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib \
	$(ECO)/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib \
	$(ECO)/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib \
	$(ECO)/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
	$(ECO_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ECO_MACROS = $(ECO_NLDM)/fakeram_256x64.lib $(ECO_NLDM)/fakeram_256x128.lib
ECO_BUDGET = 30
ECO_CHANGES = "tie-break=rtl/wfq_tie_turn.v,rtl/wfq_select_root.v,rtl/wfq_select.v" \
	"zero-length-flag=rtl/wfq_zero_length.v,rtl/wfq_slice.v"

$(ECO)/lib/%.lib: $(ECO_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# $(1) is the tree, $(2) the statistics file
define eco_synth
	ECO_TREE=$(1) ECO_STAT=$(2) ECO_LIBERTY="$(ECO_LIBERTY)" ECO_MACROS="$(ECO_MACROS)" \
	  ECO_DONT_USE="$(DONT_USE)" yosys -q -l $(basename $(2)).log -c eco/gates.tcl > /dev/null
endef

# The tree's files are named by a shell pattern, since make reads the
# folder before eco-rtl has made it.
$(ECO)/gates_a0.inputs: FORCE | $(ECO_LIBERTY)
	$(call eco_stamp,rtl/*.v eco/gates.tcl $(ECO_LIBERTY) $(ECO_MACROS))

$(ECO)/gates_b0.inputs: $(ECO_TREE)/patched FORCE | $(ECO_LIBERTY)
	$(call eco_stamp,$(ECO_TREE)/rtl/*.v eco/gates.tcl $(ECO_LIBERTY) $(ECO_MACROS))

$(ECO)/gates_a0.json: $(ECO)/gates_a0.inputs
	$(call eco_synth,.,$@)

$(ECO)/gates_b0.json: $(ECO)/gates_b0.inputs
	$(call eco_synth,$(ECO_TREE),$@)

eco-gates: $(ECO)/gates_a0.json $(ECO)/gates_b0.json
	$(PYTHON_EXE) eco/gate_budget.py $(ECO)/gates_a0.json . $(ECO)/gates_b0.json $(ECO_TREE) \
	  eco/b0_rtl.patch $(ECO_BUDGET) $(ECO_CHANGES)

# The budget check must fail when the flag is built as a 16-bit counter.
test-eco-gates: $(ECO)/gates_a0.json $(ECO_TREE)/patched
	$(call eco_copy,$(ECO)/oversized,eco/b0_rtl.patch tests/cases/oversized_flag.patch)
	$(call eco_synth,$(ECO)/oversized,$(ECO)/gates_oversized.json)
	@if $(PYTHON_EXE) eco/gate_budget.py $(ECO)/gates_a0.json . $(ECO)/gates_oversized.json \
	    $(ECO)/oversized eco/b0_rtl.patch $(ECO_BUDGET) $(ECO_CHANGES) > $(ECO)/oversized.log; then \
	  cat $(ECO)/oversized.log; echo "the gate budget passed an oversized flag"; exit 1; \
	elif grep -q '^FAIL zero-length-flag: .* over the budget' $(ECO)/oversized.log; then \
	  grep '^FAIL' $(ECO)/oversized.log; echo "the gate budget failed as it must"; \
	else \
	  cat $(ECO)/oversized.log; echo "the gate budget failed for another reason"; exit 1; \
	fi

FORCE:
