# C0 flow: the Makefile's stages on the patched copy, with C0's settings

C0_FLOW = $(C0)/flow
C0_RTL = $(sort $(wildcard $(C0_TREE)/rtl/*.v))

# Synthesis reads the copy by its path from the checkout, where yosys runs.
# Yosys puts the path it read into net names and src attributes, so an
# absolute path would make the netlist differ from one checkout to another.
C0_FLOW_VARS = BUILD=$(C0_FLOW) \
	RTL="$(C0_RTL)" \
	SYNTH_RTL="$(C0_RTL)" \
	FLOW_CONFIG=c0/config.mk \
	FLOW_SDC=c0/flow.sdc \
	SYNTH_EXTRA_INPUTS="flow/config.mk c0/flow.mk" \
	FLOORPLAN_EXTRA_INPUTS=c0/floorplan.tcl \
	GPLACE_EXTRA_INPUTS="c0/post_global_place.tcl c0/scan_location.tcl" \
	CTS_EXTRA_INPUTS="c0/cts.mk c0/cts.tcl c0/cts_repair.tcl" \
	PLACE_REPORT=c0/report_place.tcl

.PHONY: c0-synth c0-floorplan c0-gplace c0-place c0-cts c0-grt c0-clock-report

c0-synth: $(C0_TREE)/patched
c0-floorplan: c0-synth
c0-gplace: c0-floorplan
c0-place: c0-gplace
c0-cts: c0-place
c0-grt: c0-cts

# Each stage leaves the time and peak memory of its last make in
# $(C0_FLOW)/STAGE.time.
c0-synth c0-floorplan c0-gplace c0-place c0-cts c0-grt:
	mkdir -p $(C0_FLOW) && /usr/bin/time -v -o $(C0_FLOW)/$(@:c0-%=%).time $(MAKE) --no-print-directory $(C0_FLOW_VARS) $(@:c0-%=%)

# Clock figures of a database with its tree, one session a corner, written
# beside it (C0_CLOCK_DB=build/c0/a0/cts.odb for a copy of A0's)
C0_CLOCK_DB ?= $(C0_FLOW)/cts.odb
C0_CLOCK_LOG = $(basename $(C0_CLOCK_DB))_clock

c0-clock-report: $(C0_CLOCK_DB)
	@pids=; for corner in SS TT FF; do \
	  WFQ_DB=$(C0_CLOCK_DB) WFQ_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init -threads 1 c0/clock_report.tcl > $(C0_CLOCK_LOG)_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS TT FF; do \
	  grep -q '^Clock pin slew' $(C0_CLOCK_LOG)_$$corner.log || { tail -20 $(C0_CLOCK_LOG)_$$corner.log; status=1; }; \
	  sed -n '/^Database/,$$p' $(C0_CLOCK_LOG)_$$corner.log; \
	done; \
	[ $$status -eq 0 ]
