# The B0 stepping as patches on a copy of the A0 sources, with its bench
# and the gate count of each change

ECO ?= build/eco
ECO_TREE = $(ECO)/tree
ECO_PATCHES = eco/b0_rtl.patch eco/b0_tb.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/*.sv model/*.v constraints/*.sdc)) design.json \
	signoff/wfq_slice.toml signoff/wfq_slice.limits.toml doc/specification.rst flow/config.mk

.PHONY: eco-rtl eco-libs eco-bench eco-gates test-eco-gates test-eco-bench eco-b0 eco-b0-synth eco-b0-timing \
	test-eco-spare-count test-eco-spare-list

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
# Macros and the kit cells that the RTL places itself (the LVT buffer on the
# root's select) are read as black boxes.
ECO_MACROS = $(ECO_NLDM)/fakeram_256x64.lib $(ECO_NLDM)/fakeram_256x128.lib \
	$(ECO)/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib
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
$(ECO)/gates_a0.inputs: FORCE | $(ECO_LIBERTY) $(ECO_MACROS)
	$(call eco_stamp,rtl/*.v eco/gates.tcl $(ECO_LIBERTY) $(ECO_MACROS))

$(ECO)/gates_b0.inputs: $(ECO_TREE)/patched FORCE | $(ECO_LIBERTY) $(ECO_MACROS)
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

# B0 on the routed A0 block. Each change's module is mapped onto the spare
# cells' masters, bound to free spares and routed on a copy of ECO_START,
# and the final report, netlist and GDS are made in a flow variant of its
# own.
ECO_START ?= $(BUILD)/final.odb
ECO_START_SPEF ?= $(RESULTS)/6_final.spef
B0 = $(ECO)/b0
B0_ORFS = $(ORFS) WORK_HOME=$(abspath $(B0))/orfs FLOW_VARIANT=b0
B0_RESULTS = $(B0)/orfs/results/asap7/wfq_slice/b0
B0_MODULES = wfq_tie_turn wfq_zero_length
B0_MAPPED = $(addprefix $(B0)/,$(addsuffix .blif,$(B0_MODULES)))

B0_SOURCES_wfq_tie_turn = $(ECO_TREE)/rtl/wfq_tie_turn.v
B0_SOURCES_wfq_zero_length = $(ECO_TREE)/rtl/wfq_zero_length.v

# The spares' masters as synthesis knows them: DFFHQNx1 stands for the
# spare SDFHx1, which has the same D, CLK and QN.
ECO_SPARE_CELLS = $(addsuffix _ASAP7_75t_L,NAND2x1 NOR2x1 INVx1 BUFx2 AO21x1 DFFHQNx1)
ECO_GATE_LIBERTY = $(ECO)/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib \
	$(ECO)/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
	$(ECO)/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib
ECO_FLOP_LIBERTY = $(ECO_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# the Liberty copies that the gate counts and the spare mapping read, made
# once ahead of steps that run side by side
eco-libs: $(ECO_LIBERTY) $(ECO_GATE_LIBERTY)

$(B0)/%.blif: $(ECO_TREE)/patched eco/spare_map.tcl | $(ECO_GATE_LIBERTY)
	@mkdir -p $(@D)
	ECO_MODULE=$* ECO_SOURCE="$(B0_SOURCES_$*)" ECO_SPARE_CELLS="$(ECO_SPARE_CELLS)" \
	  ECO_GATE_LIBERTY="$(ECO_GATE_LIBERTY)" ECO_FLOP_LIBERTY=$(ECO_FLOP_LIBERTY) ECO_OUT=$@ \
	  yosys -q -l $(B0)/$*.log -c eco/spare_map.tcl > /dev/null
	grep -A 20 'cells$$' $(B0)/$*.stat

eco-b0: $(B0)/final.odb $(B0)/spares.txt
	SPARE_DB=$(B0)/final.odb SPARE_BUDGET=$(ECO_BUDGET) $(OPENROAD) -exit -no_init scripts/spare_count.tcl

$(B0)/b0.inputs: $(B0_MAPPED) FORCE
	$(call eco_stamp,$(ECO_START) $(B0_MAPPED) eco/b0.tcl eco/b0_route.tcl eco/b0_check.tcl constraints/wfq_slice_func.sdc)

# The ECO session writes 6_1_fill.odb, the database that the flow's final
# report reads. Fill cells are A0's, untouched.
$(B0)/final.odb: $(B0)/b0.inputs
	mkdir -p $(B0_RESULTS)
	cp $(ECO_START) $(B0_RESULTS)/5_route.odb
	cp constraints/wfq_slice_func.sdc $(B0_RESULTS)/5_route.sdc
	rm -f $(B0_RESULTS)/6_1_fill.odb
	ECO_MAPPED="$(abspath $(B0_MAPPED))" $(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b0.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	@test -s $(B0_RESULTS)/6_1_fill.odb || { echo "B0 ECO failed, see $(B0)/orfs/logs/asap7/wfq_slice/b0/6_0_eco.log"; exit 1; }
	$(B0_ORFS) do-6_final.sdc do-6_report
	$(B0_ORFS) do-gds
	cp $(B0_RESULTS)/6_final.v $(B0)/final.v
	cp $(B0_RESULTS)/6_final.gds $(B0)/final.gds
	cp $(B0_RESULTS)/6_final.odb $@

# spare cells used and left, from both databases
$(B0)/spares.txt: $(B0)/final.odb scripts/spare_list.tcl scripts/spare_use.tcl
	A0_DB=$(ECO_START) B0_DB=$(B0)/final.odb SPARE_LIST=$@.$$$$ \
	  $(OPENROAD) -exit -no_init scripts/spare_list.tcl > $(B0)/spare_list.log 2>&1 \
	  && mv $@.$$$$ $@ || { tail -20 $(B0)/spare_list.log; rm -f $@.$$$$; exit 1; }

# The count must fail when the flag takes more spare gates than the budget,
# here with a chain of buffers hung on its output.
test-eco-spare-count: $(B0)/final.odb
	IN=$(B0)/final.odb OUT=$(B0)/spare_overuse.odb $(OPENROAD) -exit -no_init tests/cases/spare_overuse.tcl \
	  > $(B0)/spare_overuse.log 2>&1 || { tail -20 $(B0)/spare_overuse.log; exit 1; }
	@if SPARE_DB=$(B0)/spare_overuse.odb SPARE_BUDGET=$(ECO_BUDGET) \
	    $(OPENROAD) -exit -no_init scripts/spare_count.tcl > $(B0)/spare_overuse_count.log 2>&1; then \
	  cat $(B0)/spare_overuse_count.log; echo "the spare count passed an oversized flag"; exit 1; \
	elif grep -q '^FAIL zero_length: .* over the budget' $(B0)/spare_overuse_count.log; then \
	  grep '^FAIL' $(B0)/spare_overuse_count.log; echo "the spare count failed as it must"; \
	else \
	  tail -20 $(B0)/spare_overuse_count.log; echo "the spare count failed for another reason"; exit 1; \
	fi

# The list must fail when a spare cell of A0 has moved in B0.
test-eco-spare-list: $(B0)/final.odb
	IN=$(B0)/final.odb OUT=$(B0)/spare_moved.odb $(OPENROAD) -exit -no_init tests/cases/spare_moved.tcl \
	  > $(B0)/spare_moved.log 2>&1 || { tail -20 $(B0)/spare_moved.log; exit 1; }
	@if A0_DB=$(ECO_START) B0_DB=$(B0)/spare_moved.odb SPARE_LIST=$(B0)/spare_moved.txt \
	    $(OPENROAD) -exit -no_init scripts/spare_list.tcl > $(B0)/spare_moved_list.log 2>&1; then \
	  cat $(B0)/spare_moved_list.log; echo "the spare list passed a moved spare"; exit 1; \
	elif grep -q '^FAIL .*moved' $(B0)/spare_moved_list.log; then \
	  grep '^FAIL' $(B0)/spare_moved_list.log; echo "the spare list failed as it must"; \
	else \
	  tail -20 $(B0)/spare_moved_list.log; echo "the spare list failed for another reason"; exit 1; \
	fi

# The B0 sources through the flow's own synthesis, for the equivalence
# checks of the final netlist
eco-b0-synth: $(ECO_TREE)/patched
	$(MAKE) --no-print-directory synth BUILD=$(ECO)/b0_synth RTL="$(sort $(wildcard $(ECO_TREE)/rtl/*.v))"
	@mkdir -p $(B0)
	cp $(ECO)/b0_synth/synth.v $(B0)/synth.v

# setup at SS with extracted parasitics, A0 and B0, functional mode
eco-b0-timing: $(B0)/final.odb
	WFQ_DB=$(ECO_START) WFQ_SPEF=$(ECO_START_SPEF) WFQ_SDC=constraints/wfq_slice_func.sdc \
	  WFQ_REPORT=$(B0)/timing_a0.rpt FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_place.tcl > $(B0)/timing_a0.log 2>&1
	WFQ_DB=$(B0)/final.odb WFQ_SPEF=$(B0_RESULTS)/6_final.spef WFQ_SDC=constraints/wfq_slice_func.sdc \
	  WFQ_REPORT=$(B0)/timing_b0.rpt FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_place.tcl > $(B0)/timing_b0.log 2>&1
	grep -h -E '^(Database|Clock|Through|Into)' $(B0)/timing_a0.rpt $(B0)/timing_b0.rpt

# The B0 design for the sign-off command, which runs from the project's
# root: the copy's design JSON with every path moved into the copy
ECO_DESIGN = $(ECO)/wfq_slice_b0.json
.PHONY: eco-design eco-xor test-eco-xor

eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_TREE)/patched
	$(PYTHON_EXE) scripts/eco_design.py $(ECO_TREE) $@.$$$$ && mv $@.$$$$ $@

# Layer XOR of B0 against A0. Every layer below M1 must be equal, and the
# layers from M1 up are listed with their differences.
A0_GDS ?= $(BUILD)/final.gds
B0_GDS ?= $(ECO)/b0/final.gds
ECO_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
ECO_XOR = $(PYTHON_EXE) scripts/gds_xor.py

eco-xor:
	@mkdir -p $(ECO)
	@$(ECO_XOR) $(A0_GDS) $(B0_GDS) $(ECO_LAYERS) --threads $(THREADS) --out $(ECO)/xor.gds > $(ECO)/xor.log; \
	  status=$$?; cat $(ECO)/xor.log; exit $$status

# The XOR must fail on copies of A0 with a scan flop moved by one site and
# with a square of active added, and on a cut file. A square of M2 must
# pass and be counted.
ECO_XOR_TEST = $(ECO)/xor_test

test-eco-xor:
	@mkdir -p $(ECO_XOR_TEST)
	$(PYTHON_EXE) scripts/gds_change.py $(A0_GDS) $(ECO_XOR_TEST)/moved.gds --move SDFHx1_ASAP7_75t_L
	$(PYTHON_EXE) scripts/gds_change.py $(A0_GDS) $(ECO_XOR_TEST)/active.gds --add 11/0
	$(PYTHON_EXE) scripts/gds_change.py $(A0_GDS) $(ECO_XOR_TEST)/metal.gds --add 20/0
	head -c 1000000 $(A0_GDS) > $(ECO_XOR_TEST)/cut.gds
	@for case in moved:'^FAIL .* below M1 differ: .*11/0 Active' active:'^FAIL 1 layers below M1 differ: 11/0 Active$$' \
	    cut:'^FAIL cannot read'; do \
	  name=$${case%%:*}; log=$(ECO_XOR_TEST)/$$name.log; \
	  if $(ECO_XOR) $(A0_GDS) $(ECO_XOR_TEST)/$$name.gds $(ECO_LAYERS) > $$log; then \
	    cat $$log; echo "the XOR passed the $$name copy"; exit 1; \
	  elif grep -q "$${case#*:}" $$log; then \
	    grep '^FAIL' $$log; echo "the XOR failed on the $$name copy as it must"; \
	  else \
	    cat $$log; echo "the XOR failed on the $$name copy for another reason"; exit 1; \
	  fi; \
	done
	@if ! $(ECO_XOR) $(A0_GDS) $(ECO_XOR_TEST)/metal.gds $(ECO_LAYERS) > $(ECO_XOR_TEST)/metal.log; then \
	  cat $(ECO_XOR_TEST)/metal.log; echo "the XOR failed on a change in M2 alone"; exit 1; \
	elif ! grep -q '^ *20/0 .* M2 .* 1 *0.0400 ' $(ECO_XOR_TEST)/metal.log; then \
	  cat $(ECO_XOR_TEST)/metal.log; echo "the XOR missed the square of M2"; exit 1; \
	else \
	  grep -E '^ *20/0|^PASS' $(ECO_XOR_TEST)/metal.log; echo "the XOR passed a change in M2 alone and counted it"; \
	fi

FORCE:
