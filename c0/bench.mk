# C0 bench targets: the sign-off command's function checks on C0, and the
# gate checks on copies with one gating fault each

.PHONY: c0-function test-c0-gate-checks

c0-function: $(C0_DESIGN)
	signoff run signoff/wfq_slice_c0.toml -D c0=$(C0) --only design,bench,mutants,coverage --out $(C0)/function

# One faulty copy: C0's patches and then tests/cases/c0_$(1).patch, made by
# the recipe of C0's own copy and design JSON. The bench must fail in the
# gate checks with the message $(2).
define c0_gate_case
	$(MAKE) --no-print-directory c0-design C0=$(C0)/$(1) C0_PATCHES="$(C0_PATCHES) tests/cases/c0_$(1).patch"
	@if signoff run signoff/wfq_slice_c0.toml -D c0=$(C0)/$(1) --only design,bench \
	    --out $(C0)/$(1)/function > $(C0)/$(1)/function.log 2>&1; then \
	  tail -5 $(C0)/$(1)/function.log; echo "the gate checks passed the $(1) copy"; exit 1; \
	elif grep -q '$(2)' $(C0)/$(1)/function/bench/run.test=workload.log; then \
	  grep -h -m 1 '$(2)' $(C0)/$(1)/function/bench/run.test=workload.log; \
	  echo "the gate checks failed on the $(1) copy as they must"; \
	else \
	  tail -20 $(C0)/$(1)/function.log; echo "the bench failed on the $(1) copy for another reason"; exit 1; \
	fi
endef

# Vmax's gate held open changes no output, so only the gate checks see it.
test-c0-gate-checks:
	$(call c0_gate_case,enable_stuck,time_vmax gate open in a cycle with no load of its registers)
	$(call c0_gate_case,enable_narrow,grant_count gate shut in a cycle that loads its registers)
	$(call c0_gate_case,register_ungated,time_v registers changed while their gate was shut)
