# C0 bench targets: the sign-off command's function checks on C0, and the
# gate checks, which run outside the command

.PHONY: c0-function c0-gate-checks test-c0-gate-checks

c0-function: $(C0_DESIGN)
	signoff run signoff/wfq_slice_c0.toml -D c0=$(C0) -j 4 --only design,bench,mutants,coverage --out $(C0)/function

# Gate checks: C0's RTL and B0's bench with c0/gate_checks.sv bound into the
# RTL modules, run once for each entry of the bench. The command cannot
# carry them, since its design check refuses a bind in a bench file and its
# mutant runs drop assertions.
C0_GATE_CHECKS = c0/gate_checks.sv
C0_GATES = $(C0)/gate_checks

$(C0_GATES).inputs: $(C0_DESIGN) FORCE
	$(call eco_stamp,$(C0_DESIGN) $$(jq -r '.files[], .bench.files[]' $(C0_DESIGN)) $(MACRO_MODELS) \
	  $(C0_GATE_CHECKS) scripts/gate_checks.sh scripts/power_models.py)

$(C0_GATES)/obj/bench: $(C0_GATES).inputs
	scripts/gate_checks.sh build $(C0_DESIGN) "$(MACRO_MODELS)" $(C0_GATES) $(C0_GATE_CHECKS)

c0-gate-checks: $(C0_GATES)/obj/bench
	scripts/gate_checks.sh run $(C0_DESIGN) $(C0_GATES)

# One faulty copy: C0's patches and then tests/cases/c0_$(1).patch, made by
# the recipe of C0's own copy and design JSON
c0_gate_case = $(MAKE) --no-print-directory c0-gate-checks C0=$(C0)/$(1) \
	C0_PATCHES="$(C0_PATCHES) tests/cases/c0_$(1).patch"

# The copy must fail in the gate checks with the message $(2).
define c0_gate_fault
	@if $(call c0_gate_case,$(1)) > $(C0)/$(1).log 2>&1; then \
	  tail -5 $(C0)/$(1).log; echo "the gate checks passed the $(1) copy"; exit 1; \
	elif grep -q '$(2)' $(C0)/$(1)/gate_checks/runs/*.log; then \
	  grep '^FAIL' $(C0)/$(1).log; echo "the gate checks failed on the $(1) copy as they must"; \
	else \
	  tail -20 $(C0)/$(1).log; echo "the gate checks failed on the $(1) copy for another reason"; exit 1; \
	fi
endef

# Vmax's gate held open changes no output, so B0's bench without the checks
# passes that copy, which is why the checks exist.
test-c0-gate-checks:
	$(call c0_gate_fault,enable_stuck,time_vmax gate open in a cycle with no load of its registers)
	$(call c0_gate_fault,enable_narrow,grant_count gate shut in a cycle that loads its registers)
	$(call c0_gate_fault,register_ungated,time_v registers changed while their gate was shut)
	$(call c0_gate_fault,stage2_unstable,stage2 registers changed in a cycle with no load)
	$(call c0_gate_fault,tail_open,deq_tail gate open in a cycle with no load of its registers)
	$(call c0_gate_fault,push_full,deq push at a count of 2)
	@if $(call c0_gate_case,enable_stuck) C0_GATE_CHECKS= C0_GATES=$(C0)/enable_stuck/bench_alone \
	    > $(C0)/enable_stuck_bench_alone.log 2>&1; then \
	  tail -1 $(C0)/enable_stuck_bench_alone.log; echo "B0's bench alone passed the enable_stuck copy"; \
	else \
	  tail -20 $(C0)/enable_stuck_bench_alone.log; echo "B0's bench alone failed on the enable_stuck copy"; exit 1; \
	fi

# Leaf merges of the winner's group against its rescan, on A0's and C0's
# RTL. The ports leave the order of flows younger than 128 cycles free, so
# the bench also reads the tag bank pins and holds every grant to the flows
# that the loop's row read before it saw written. test-merge-bench fails it
# on copies whose merge read stage never drops a merge of the winner's group,
# a control mutant that the testbench's runs do not catch in C0.
MERGE = build/merge
MERGE_BENCH = .bench.top = "wfq_merge_tb" | .bench.plusargs = ["+case=merge"] | .bench.seconds = 60

.PHONY: merge-bench test-merge-bench

# $(call merge_bench,NAME,DESIGN_JSON,MODEL)
define merge_bench
	@mkdir -p $(MERGE)
	jq '$(MERGE_BENCH) | .bench.files = ["$(3)", "tb/merge/wfq_merge_tb.sv"]' $(2) > $(MERGE)/$(1).json
	scripts/gate_checks.sh build $(MERGE)/$(1).json "$(MACRO_MODELS)" $(MERGE)/$(1)
	scripts/gate_checks.sh run $(MERGE)/$(1).json $(MERGE)/$(1)
endef

merge-bench: $(C0_DESIGN)
	$(call merge_bench,a0,design.json,tb/wfq_model.sv)
	$(call merge_bench,c0,$(C0_DESIGN),$(C0_TREE)/tb/wfq_model.sv)

# Each copy must fail with an error of a grant that a flow read by the
# rescan ranks before.
test-merge-bench: $(C0_DESIGN)
	@rm -rf $(MERGE)/a0_stuck $(MERGE)/c0_stuck && mkdir -p $(MERGE)/a0_stuck
	cp -r rtl $(MERGE)/a0_stuck/ && patch -s -d $(MERGE)/a0_stuck -p1 < tests/cases/merge_drop_stuck.patch
	cp -r $(C0_TREE) $(MERGE)/c0_stuck && patch -s -d $(MERGE)/c0_stuck -p1 < tests/cases/c0_merge_drop_stuck.patch
	jq --arg dir $(MERGE)/a0_stuck/ '.files |= map(sub("^rtl/"; $$dir + "rtl/"))' design.json > $(MERGE)/a0_stuck.design.json
	jq --arg dir $(MERGE)/c0_stuck/ '.files |= map(sub("^$(C0_TREE)/"; $$dir))' $(C0_DESIGN) > $(MERGE)/c0_stuck.design.json
	@for copy in a0_stuck c0_stuck; do \
	  model=tb/wfq_model.sv; [ $$copy = c0_stuck ] && model=$(C0_TREE)/tb/wfq_model.sv; \
	  jq '$(MERGE_BENCH) | .bench.files = ["'$$model'", "tb/merge/wfq_merge_tb.sv"]' $(MERGE)/$$copy.design.json > $(MERGE)/$$copy.json; \
	  scripts/gate_checks.sh build $(MERGE)/$$copy.json "$(MACRO_MODELS)" $(MERGE)/$$copy.bench > $(MERGE)/$$copy.log 2>&1 || { tail -5 $(MERGE)/$$copy.log; exit 1; }; \
	  if scripts/gate_checks.sh run $(MERGE)/$$copy.json $(MERGE)/$$copy.bench >> $(MERGE)/$$copy.log 2>&1; then \
	    echo "the merge bench passed the $$copy copy"; exit 1; \
	  elif grep -q 'read by the rescan of group' $(MERGE)/$$copy.bench/runs/*.log; then \
	    grep -h -m 1 'read by the rescan' $(MERGE)/$$copy.bench/runs/*.log | cut -c 1-160; echo "the merge bench failed on the $$copy copy as it must"; \
	  else \
	    tail -5 $(MERGE)/$$copy.log; echo "the merge bench failed on the $$copy copy for another reason"; exit 1; \
	  fi; \
	done
