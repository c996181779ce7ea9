# C0 layout, constraint and early sign-off checks on its placed database

# The database is C0's from make c0-gplace, or the one given as PLACED on
# the command line (the Makefile's own default is A0's). These targets read
# it and never rebuild it, so that CI can run them side by side.
C0_PLACED = $(if $(filter file,$(origin PLACED)),$(C0_FLOW)/gplace.odb,$(PLACED))
C0_CHECKS = $(C0)/checks

.PHONY: c0-check-layout test-c0-check-layout c0-test-check-sdc c0-early

# floorplan and scan targets with C0's settings
# C0 keeps A0's frozen outline for the drop-in while gating removes the hold
# muxes, so its utilization may fall below A0's 46%. The floor catches a
# synthesis that lost logic. A miss above the band stands in signoff/pending
# under its own key.
C0_LAYOUT_KEYS = WFQ_UTILIZATION_BAND="40 46.5" WFQ_UTILIZATION_KEY=c0-utilization WFQ_CHAINS_KEY=c0-scan-chains

c0-check-layout: $(C0_PLACED)
	$(C0_LAYOUT_KEYS) PLACED=$(C0_PLACED) SYNTH=$(C0_FLOW)/synth.odb CONFIG=c0/config.mk \
	  $(OPENROAD) -exit -no_init scripts/check_layout.tcl

# The check must fail on C0's database with a functional pin moved to the
# north edge, and pass every item that reads C0's settings, and fail on C0's
# utilization and chains when signoff/pending lists figures that are not C0's.
test-c0-check-layout: $(C0_PLACED)
	@mkdir -p $(C0_CHECKS)
	PLACED=$(C0_PLACED) OUT=$(C0_CHECKS)/moved_pin.odb $(OPENROAD) -exit -no_init tests/cases/moved_pin.tcl \
	  > $(C0_CHECKS)/moved_pin.log 2>&1 || { cat $(C0_CHECKS)/moved_pin.log; exit 1; }
	@if $(C0_LAYOUT_KEYS) PLACED=$(C0_CHECKS)/moved_pin.odb SYNTH=$(C0_FLOW)/synth.odb CONFIG=c0/config.mk \
	    $(OPENROAD) -exit -no_init scripts/check_layout.tcl > $(C0_CHECKS)/moved_pin_check.log 2>&1; then \
	  echo "check_layout passed C0's database with a moved pin"; exit 1; \
	elif [ "$$(grep '^FAIL' $(C0_CHECKS)/moved_pin_check.log | cut -d: -f1)" = "FAIL pin sides" ]; then \
	  grep '^FAIL' $(C0_CHECKS)/moved_pin_check.log; echo "check_layout failed as it must"; \
	else \
	  tail -20 $(C0_CHECKS)/moved_pin_check.log; echo "check_layout failed for another reason"; exit 1; \
	fi
	$(call listed_misses_planted,$(C0_PLACED),$(C0_FLOW)/synth.odb,c0/config.mk,$(C0_CHECKS),$(C0_LAYOUT_KEYS))

# The constraint check must fail on C0's placed timing report with two
# exceptions on names that the block does not have, and name both, and the
# report must fail on shift constraints that hold scan_en at the port.
c0-test-check-sdc: $(C0_PLACED)
	@mkdir -p $(C0_CHECKS)
	cat constraints/wfq_slice_func.sdc tests/cases/unmatched.sdc.tail > $(C0_CHECKS)/unmatched.sdc
	WFQ_DB=$(C0_PLACED) WFQ_SDC=$(C0_CHECKS)/unmatched.sdc WFQ_REPORT=$(C0_CHECKS)/unmatched.rpt \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) c0/report_place.tcl \
	  > $(C0_CHECKS)/unmatched.log 2>&1 || { tail -20 $(C0_CHECKS)/unmatched.log; exit 1; }
	@if scripts/check_sdc_log.sh $(C0_CHECKS)/unmatched.log > $(C0_CHECKS)/unmatched_check.log; then \
	  echo "check_sdc_log passed constraints that match nothing"; exit 1; \
	elif grep -q evt_vaild $(C0_CHECKS)/unmatched_check.log && grep -q no_such_register $(C0_CHECKS)/unmatched_check.log; then \
	  cat $(C0_CHECKS)/unmatched_check.log; echo "check_sdc_log failed as it must"; \
	else \
	  cat $(C0_CHECKS)/unmatched_check.log; echo "check_sdc_log failed for another reason"; exit 1; \
	fi
	$(call shift_on_port,$(C0_PLACED),$(C0_CHECKS),c0/report_place.tcl)

# constraints and taps of the placed block against C0's limits
c0-early: $(C0_DESIGN) $(C0_PLACED)
	signoff run signoff/wfq_slice_c0.toml -D c0=$(C0) --early $(C0_PLACED) --out $(C0)/early
