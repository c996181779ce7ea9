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
