# wfq_slice implementation

THREADS ?= 8
HALF = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.v))

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# Flow settings, flow constraints and the placed timing report. A stepping
# with files of its own names them here and adds them to each stage's inputs.
FLOW_CONFIG ?= flow/config.mk
FLOW_SDC ?= constraints/wfq_slice_flow.sdc
SYNTH_EXTRA_INPUTS ?=
FLOORPLAN_EXTRA_INPUTS ?=
GPLACE_EXTRA_INPUTS ?=
PLACE_EXTRA_INPUTS ?=
CTS_EXTRA_INPUTS ?=
GRT_EXTRA_INPUTS ?=
PLACE_REPORT ?= flow/report_place.tcl

# The platform sets DONT_USE_CELLS itself, so the list is given here. DFFHQx4
# is barred because it has no scan twin: synthesis then maps every register
# to a DFFHQN flop, which the floorplan swaps for SDFHx1.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# RTL as synthesis reads it
SYNTH_RTL ?= $(abspath $(RTL))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(THREADS) \
	VERILOG_FILES="$(SYNTH_RTL)" \
	DONT_USE_CELLS="$(DONT_USE)"
RESULTS = $(BUILD)/orfs/results/asap7/wfq_slice/base

# Synthesis reads only the clock period from the SDC, so a change elsewhere
# in the constraints redoes the floorplan but not synthesis.
PERIOD = $(shell sed -n 's/.*create_clock.*-period \([0-9.]*\).*/\1/p' constraints/wfq_slice_func.sdc)
SYNTH_INPUTS = $(RTL) $(strip $(FLOW_CONFIG) flow/synth.mk flow/synth.tcl $(SYNTH_EXTRA_INPUTS))
FLOORPLAN_INPUTS = $(strip $(BUILD)/synth.inputs $(BUILD)/synth.v flow/floorplan.mk constraints/wfq_slice_func.sdc $(FLOW_SDC) \
	flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
	flow/macros.tcl flow/pdn.tcl flow/m7_reserve.tcl $(FLOORPLAN_EXTRA_INPUTS))
GPLACE_INPUTS = $(strip $(BUILD)/floorplan.inputs flow/place.mk flow/post_global_place.tcl flow/supplies.tcl flow/spares.tcl \
	flow/scan_stitch.tcl flow/scan_procs.tcl $(GPLACE_EXTRA_INPUTS))
PLACE_INPUTS = $(strip $(BUILD)/gplace.inputs flow/detail_place.tcl $(PLACE_EXTRA_INPUTS))

.PHONY: all synth floorplan gplace place cts grt route eco final test-floorplan check-clock test-check-clock test-check-m7 signoff signoff-a0b0 check-layout test-check-layout test-check-sdc early ci picture clean FORCE

all: place

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage is redone on new content and never on a new date.
# The scratch file is per process, so that makes run side by side agree.
define stamp
	@mkdir -p $(@D); next=$@.$$$$; \
	{ sha256sum $(1); echo 'DONT_USE=$(DONT_USE) PERIOD=$(PERIOD)'; } > $$next; \
	if cmp -s $$next $@; then rm -f $$next; else mv $$next $@; echo "$@ changed"; fi
endef

# synthesis
synth: $(BUILD)/synth.odb

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD)/synth.odb: $(BUILD)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(RESULTS)/1_synth.sdc $(BUILD)/synth.sdc
	cp $(RESULTS)/1_synth.odb $@

# floorplan, pins, macros, power grid, M7 reservation, scan flops
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.inputs: $(BUILD)/synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	cp $(FLOW_SDC) $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# global placement, spares and scan chains; CI stops here
gplace: $(BUILD)/gplace.odb $(BUILD)/gplace_timing.rpt

$(BUILD)/gplace.inputs: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(GPLACE_INPUTS))

$(BUILD)/gplace.odb: $(BUILD)/gplace.inputs
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

# repair and detailed placement
place: $(BUILD)/place.odb $(BUILD)/place_timing.rpt

$(BUILD)/place.inputs: $(BUILD)/gplace.odb FORCE
	$(call stamp,$(PLACE_INPUTS))

$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $@

# clock tree, SRAM clocks on the register tree, repair at both corners
CTS_INPUTS = $(strip $(BUILD)/place.inputs flow/cts.mk flow/cts.tcl flow/cts_repair.tcl flow/scan_reorder.tcl flow/hold_cells.tcl \
	$(CTS_EXTRA_INPUTS))
cts: $(BUILD)/cts.odb

$(BUILD)/cts.inputs: $(BUILD)/place.odb FORCE
	$(call stamp,$(CTS_INPUTS))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

# global route with repair and antennas
GRT_INPUTS = $(strip $(BUILD)/cts.inputs flow/route.mk flow/global_route.tcl flow/post_global_route.tcl $(GRT_EXTRA_INPUTS))
grt: $(BUILD)/grt.odb

$(BUILD)/grt.inputs: $(BUILD)/cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))

$(BUILD)/grt.odb: $(BUILD)/grt.inputs
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

# detailed route and filler cells; the routed database and its DEF are
# written before extraction
route: $(BUILD)/route.odb

$(BUILD)/route.inputs: $(BUILD)/grt.odb FORCE
	$(call stamp,$(BUILD)/grt.inputs)

$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	WFQ_DB=$@ WFQ_DEF=$(BUILD)/route.def $(OPENROAD) -exit -no_init flow/write_def.tcl > $(BUILD)/route_def.log 2>&1

# threshold swaps on the routed block, chosen with extracted parasitics and
# made on a fresh copy of it, on the way to GDS. On run 22's routed block it
# read sign-off's figures (setup -13.3 ps, 30 pins over the slew limit) and
# two swaps left setup at +1.5 ps and no pin over the limit (record 22).
# A stepping may name a script of clock swaps (ECO_CLOCK_SCRIPT), chosen on
# the routed block like the others and made ahead of them, so that setup and
# hold are repaired on the tree as it will be; it adds the script to
# ECO_EXTRA_INPUTS.
ECO_LOG = $(BUILD)/orfs/logs/asap7/wfq_slice/base/5_4_eco.log
ECO_CLOCK_SCRIPT ?=
ECO_EXTRA_INPUTS ?=
eco: $(BUILD)/eco.odb

$(BUILD)/eco.inputs: $(BUILD)/route.odb FORCE
	$(call stamp,$(strip $(BUILD)/route.inputs flow/eco.tcl flow/eco_apply.tcl $(ECO_EXTRA_INPUTS)))

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	cp $(BUILD)/route.odb $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/5_4_eco_swaps.tcl $(RESULTS)/5_4_eco.odb
	@if [ -n "$(ECO_CLOCK_SCRIPT)" ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_CLOCK_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_clock > /dev/null \
	  && test -f $(RESULTS)/5_4_eco_swaps.tcl \
	  && $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_apply > /dev/null \
	  && test -s $(RESULTS)/5_4_eco.odb \
	  && mv $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && rm $(RESULTS)/5_4_eco_swaps.tcl \
	  || { echo "clock swaps failed, see $(basename $(ECO_LOG))_clock.log"; exit 1; }; \
	  grep -h "FLW-106[04]" $(basename $(ECO_LOG))_clock.log; \
	fi
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@test -f $(RESULTS)/5_4_eco_swaps.tcl || { echo "ECO stage failed, see $(ECO_LOG)"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply > /dev/null
	@test -s $(RESULTS)/5_4_eco.odb || { echo "ECO stage failed in flow/eco_apply.tcl"; exit 1; }
	cp $(RESULTS)/5_4_eco.odb $@
	grep -h "FLW-098" $(ECO_LOG) $(basename $(ECO_LOG))_apply.log

# final report, netlist and GDS, cells kept as instances
final: $(BUILD)/final.gds

$(BUILD)/final.inputs: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.inputs)

$(BUILD)/final.gds: $(BUILD)/final.inputs
	cp $(BUILD)/eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.gds $@

# timing of a placed database in both modes; a constraint that matches
# nothing or an unconstrained endpoint fails it
PLACED ?= $(BUILD)/place.odb
$(BUILD)/place_timing.rpt: $(BUILD)/place.odb $(BUILD)/report.inputs
	$(call report,$<,place)

$(BUILD)/gplace_timing.rpt: $(BUILD)/gplace.odb $(BUILD)/report.inputs
	$(call report,$<,gplace)

$(BUILD)/report.inputs: FORCE
	$(call stamp,$(PLACE_REPORT) flow/setup.tcl scripts/check_sdc_log.sh constraints/wfq_slice_func.sdc constraints/wfq_slice_shift.sdc)

# The two modes are timed side by side, each with half the threads.
define report
	pids=; for mode in func shift; do \
	  WFQ_DB=$(1) WFQ_SDC=constraints/wfq_slice_$$mode.sdc WFQ_REPORT=$(BUILD)/$(2)_timing_$$mode.rpt \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(HALF) $(PLACE_REPORT) \
	    > $(BUILD)/$(2)_timing_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do \
	  grep -q '^Clock ' $(BUILD)/$(2)_timing_$$mode.rpt 2>/dev/null || { tail -20 $(BUILD)/$(2)_timing_$$mode.log; status=1; }; \
	  scripts/check_sdc_log.sh $(BUILD)/$(2)_timing_$$mode.log || status=1; \
	done; \
	[ $$status -eq 0 ]
	cat $(BUILD)/$(2)_timing_func.rpt $(BUILD)/$(2)_timing_shift.rpt > $@
endef

# floorplan and scan targets on the placed database
check-layout: $(PLACED)
	PLACED=$(PLACED) SYNTH=$(BUILD)/synth.odb CONFIG=flow/config.mk \
	  $(OPENROAD) -exit -no_init scripts/check_layout.tcl

# $(call listed_misses_planted,DB,SYNTH_DB,CONFIG,FOLDER,ENVIRONMENT): the
# check must fail on its utilization and on its chains when signoff/pending
# gives figures that are not the block's.
define listed_misses_planted
	sed 's/fill [0-9.]*% of the frozen core/fill 10.0% of the frozen core/' signoff/pending > $(4)/planted_utilization
	sed 's/longest [0-9]* flops/longest 100 flops/' signoff/pending > $(4)/planted_chains
	@for item in utilization chains; do \
	  name=$$(echo $$item | sed 's/chains/scan chains/'); \
	  if $(5) WFQ_PENDING=$(4)/planted_$$item PLACED=$(1) SYNTH=$(2) CONFIG=$(3) \
	      $(OPENROAD) -exit -no_init scripts/check_layout.tcl > $(4)/planted_$$item.log 2>&1; then \
	    echo "check_layout passed $$name that signoff/pending does not list"; exit 1; \
	  elif [ "$$(grep '^FAIL' $(4)/planted_$$item.log | cut -d: -f1)" = "FAIL $$name" ]; then \
	    grep '^FAIL' $(4)/planted_$$item.log | cut -c 1-160; echo "check_layout failed on the unlisted $$name as it must"; \
	  else \
	    tail -20 $(4)/planted_$$item.log; echo "check_layout failed on the unlisted $$name for another reason"; exit 1; \
	  fi; \
	done
endef

# The check must fail on a placed database with a functional pin moved to
# the north edge, and on its utilization and chains when signoff/pending
# lists figures that are not the block's.
test-check-layout: $(PLACED)
	PLACED=$(PLACED) OUT=$(BUILD)/moved_pin.odb $(OPENROAD) -exit -no_init tests/cases/moved_pin.tcl \
	  > $(BUILD)/moved_pin.log 2>&1 || { cat $(BUILD)/moved_pin.log; exit 1; }
	@if PLACED=$(BUILD)/moved_pin.odb SYNTH=$(BUILD)/synth.odb CONFIG=flow/config.mk \
	    $(OPENROAD) -exit -no_init scripts/check_layout.tcl > $(BUILD)/moved_pin_check.log 2>&1; then \
	  echo "check_layout passed a database with a moved pin"; exit 1; \
	elif grep -q '^FAIL pin sides' $(BUILD)/moved_pin_check.log; then \
	  grep '^FAIL' $(BUILD)/moved_pin_check.log; echo "check_layout failed as it must"; \
	else \
	  tail -20 $(BUILD)/moved_pin_check.log; echo "check_layout failed for another reason"; exit 1; \
	fi
	$(call listed_misses_planted,$(PLACED),$(BUILD)/synth.odb,flow/config.mk,$(BUILD))

# The floorplan must stop on a synthesis that misses 46% utilization at the
# frozen outline by more than a point.
test-floorplan: $(BUILD)/synth.odb
	@if SYNTH_DB=$< WFQ_FLOW=$(CURDIR)/flow $(OPENROAD) -exit -no_init tests/cases/outline_off.tcl \
	    > $(BUILD)/outline_off.log 2>&1; then \
	  echo "the floorplan took a synthesis 20% smaller"; exit 1; \
	elif grep -q 'FLW-0904' $(BUILD)/outline_off.log; then \
	  grep 'Floorplan:\|FLW-0904' $(BUILD)/outline_off.log; echo "the floorplan stopped as it must"; \
	else \
	  tail -20 $(BUILD)/outline_off.log; echo "the floorplan stopped for another reason"; exit 1; \
	fi

# On a routed database the check must also fail with a signal wire laid
# along a reserved M7 track.
test-check-m7: $(PLACED)
	PLACED=$(PLACED) OUT=$(BUILD)/m7_wire.odb $(OPENROAD) -exit -no_init tests/cases/m7_wire.tcl \
	  > $(BUILD)/m7_wire.log 2>&1 || { cat $(BUILD)/m7_wire.log; exit 1; }
	@if PLACED=$(BUILD)/m7_wire.odb SYNTH=$(BUILD)/synth.odb CONFIG=flow/config.mk \
	    $(OPENROAD) -exit -no_init scripts/check_layout.tcl > $(BUILD)/m7_wire_check.log 2>&1; then \
	  echo "check_layout passed a wire on a reserved M7 track"; exit 1; \
	elif grep -q '^FAIL M7 reservation: .*planted_m7_wire' $(BUILD)/m7_wire_check.log; then \
	  grep '^FAIL' $(BUILD)/m7_wire_check.log; echo "check_layout failed as it must"; \
	else \
	  tail -20 $(BUILD)/m7_wire_check.log; echo "check_layout failed for another reason"; exit 1; \
	fi

# $(call shift_on_port,DB,FOLDER,REPORT_SCRIPT)
define shift_on_port
	sed -e '/^set scan_flops/d' -e 's/^set_case_analysis 1 .*/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/wfq_slice_shift.sdc > $(2)/shift_on_port.sdc
	@if WFQ_DB=$(1) WFQ_SDC=$(2)/shift_on_port.sdc WFQ_REPORT=$(2)/shift_on_port.rpt \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) $(3) \
	    > $(2)/shift_on_port.log 2>&1; then \
	  echo "the placed timing report passed shift constraints with scan_en held at the port"; exit 1; \
	elif grep -q -E 'FLW-0961.*(unclocked|unconstrained)' $(2)/shift_on_port.log; then \
	  grep 'FLW-0961' $(2)/shift_on_port.log | cut -c 1-160; echo "the placed timing report failed as it must"; \
	else \
	  tail -20 $(2)/shift_on_port.log; echo "the placed timing report failed for another reason"; exit 1; \
	fi
endef

# The constraint check must fail on the functional SDC with two exceptions
# on names that the block does not have, and the placed timing report on
# shift constraints that hold scan_en at the port, which leaves the
# registers behind the clock gates unclocked.
test-check-sdc: $(PLACED)
	cat constraints/wfq_slice_func.sdc tests/cases/unmatched.sdc.tail > $(BUILD)/unmatched.sdc
	WFQ_DB=$< WFQ_SDC=$(BUILD)/unmatched.sdc WFQ_REPORT=$(BUILD)/unmatched.rpt \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) flow/report_place.tcl \
	  > $(BUILD)/unmatched.log 2>&1 || { tail -20 $(BUILD)/unmatched.log; exit 1; }
	@if scripts/check_sdc_log.sh $(BUILD)/unmatched.log; then \
	  echo "check_sdc_log passed constraints that match nothing"; exit 1; \
	else \
	  echo "check_sdc_log failed as it must"; \
	fi
	$(call shift_on_port,$<,$(BUILD),flow/report_place.tcl)

# clock tree targets on a database with its tree built, timed with the
# sign-off SPEF of that database, so sign-off must have run on it first
CLOCK_DB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= build/signoff/wfq_slice/parasitics/SS.spef
check-clock: $(CLOCK_DB)
	WFQ_DB=$(CLOCK_DB) WFQ_SPEF=$(CLOCK_SPEF) WFQ_SDC=constraints/wfq_slice_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init scripts/check_clock.tcl

# The clock check must fail on the block with one SRAM clock pin open, and
# on a SPEF that is not there. The open pin's copy takes the date of the
# block, since the check refuses a SPEF older than its database.
test-check-clock: $(CLOCK_DB)
	WFQ_DB=$(CLOCK_DB) OUT=$(BUILD)/sram_clock_off.odb $(OPENROAD) -exit -no_init tests/cases/sram_clock_off.tcl \
	  > $(BUILD)/sram_clock_off.log 2>&1 || { cat $(BUILD)/sram_clock_off.log; exit 1; }
	touch -r $(CLOCK_DB) $(BUILD)/sram_clock_off.odb
	@if WFQ_DB=$(BUILD)/sram_clock_off.odb WFQ_SPEF=$(CLOCK_SPEF) WFQ_SDC=constraints/wfq_slice_func.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init scripts/check_clock.tcl > $(BUILD)/sram_clock_off_check.log 2>&1; then \
	  echo "check_clock passed a block with an SRAM clock pin open"; exit 1; \
	elif grep -q '^FAIL SRAM clocks: 9 SRAM clock pins' $(BUILD)/sram_clock_off_check.log; then \
	  grep '^FAIL' $(BUILD)/sram_clock_off_check.log; echo "check_clock failed as it must"; \
	else \
	  tail -20 $(BUILD)/sram_clock_off_check.log; echo "check_clock failed for another reason"; exit 1; \
	fi
	@if WFQ_DB=$(CLOCK_DB) WFQ_SPEF=$(BUILD)/no_such.spef WFQ_SDC=constraints/wfq_slice_func.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_init scripts/check_clock.tcl > $(BUILD)/no_spef_check.log 2>&1; then \
	  echo "check_clock passed without a SPEF"; exit 1; \
	elif grep -q '^FAIL parasitics: no SPEF' $(BUILD)/no_spef_check.log; then \
	  grep '^FAIL' $(BUILD)/no_spef_check.log; echo "check_clock failed as it must"; \
	else \
	  tail -20 $(BUILD)/no_spef_check.log; echo "check_clock failed for another reason"; exit 1; \
	fi

# the layout picture of a stage's database (STAGE=final for the routed block)
STAGE ?= place
picture: $(BUILD)/$(STAGE).odb
	WFQ_DB=$< WFQ_DEF=$(BUILD)/$(STAGE)_picture.def $(OPENROAD) -exit -no_init flow/write_def.tcl > $(BUILD)/$(STAGE)_picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$(STAGE)_picture.def $(BUILD)/$(STAGE).png \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# the landing check that .ci/run calls
ci:
	scripts/ci.sh

# the block rebuilt to GDS, the sign-off command and the own checks
signoff:
	scripts/signoff.sh

# A0 and B0 without C0: A0 to GDS, the B0 ECO, both sign-off runs and their
# own checks
signoff-a0b0:
	scripts/signoff.sh a0b0

# constraints and taps of the placed block against the sign-off limits
early: $(PLACED)
	signoff run signoff/wfq_slice.toml --early $(PLACED) --out $(BUILD)/early

clean:
	rm -rf $(BUILD)

FORCE:

# gate-level scan shift and four-state checks
include sim/sim.mk

# B0 patch on a copy of the RTL, its bench and gate counts
include eco/eco.mk
include flow/views.mk

# C0 stepping
include c0/c0.mk
