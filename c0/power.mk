# C0 power targets

# Power of a stage's database at TT, with the activity of the bench's
# workload run on that stage's netlist. The method is sign-off's, except
# that the parasitics are estimated from the placement.
POWER_DB ?=
POWER_BENCH ?= design.json
POWER_OUT ?= build/power/estimate
POWER_LIMITS ?= signoff/wfq_slice.limits.toml
POWER_MACRO_MODELS ?= $(MACRO_MODELS)
POWER_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_SCRIPTS = scripts/power_bench.py scripts/power_models.py scripts/power_sim.sh
POWER_TIME = /usr/bin/time -f %e -o

.PHONY: power-estimate test-power-estimate power-db c0-power-estimate

power-db:
	@test -n "$(POWER_DB)" || { echo "FAIL power-estimate: POWER_DB names no database"; exit 1; }
	@test -f "$(POWER_DB)" || { echo "FAIL power-estimate: $(POWER_DB) does not exist"; exit 1; }

# The netlist is written on every run, since POWER_DB may name another
# database. The stamps below see whether its content changed.
$(POWER_OUT)/wfq_slice.v: power-db FORCE
	@mkdir -p $(@D)
	$(POWER_TIME) $(POWER_OUT)/time_netlist.txt env WFQ_DB=$(POWER_DB) WFQ_NETLIST=$@.$$$$ \
	  $(OPENROAD) -exit -no_init -threads 1 flow/write_netlist.tcl > $(POWER_OUT)/write_netlist.log 2>&1 \
	  && mv $@.$$$$ $@ || { tail -20 $(POWER_OUT)/write_netlist.log; rm -f $@.$$$$; exit 1; }
	$(PYTHON_EXE) scripts/power_models.py libs $@ $(POWER_NLDM) > $(POWER_OUT)/libs.txt

# bench on the netlist, with cell models from Liberty
$(POWER_OUT)/build.inputs: $(POWER_OUT)/wfq_slice.v $(POWER_BENCH) FORCE
	$(call stamp,$(POWER_OUT)/wfq_slice.v $(POWER_OUT)/libs.txt $(POWER_BENCH) \
	  $$($(PYTHON_EXE) scripts/power_bench.py $(POWER_BENCH) files) $(POWER_MACRO_MODELS) $(POWER_SCRIPTS))

$(POWER_OUT)/sim/obj/bench: $(POWER_OUT)/build.inputs
	$(POWER_TIME) $(POWER_OUT)/time_build.txt scripts/power_sim.sh build $(POWER_OUT)/wfq_slice.v $(POWER_BENCH) \
	  $(POWER_OUT)/libs.txt "$(POWER_MACRO_MODELS)" $(POWER_OUT)/sim

# the workload run at zero delay
$(POWER_OUT)/sim/workload.saif: $(POWER_OUT)/sim/obj/bench
	$(POWER_TIME) $(POWER_OUT)/time_sim.txt scripts/power_sim.sh run $(POWER_BENCH) $(POWER_OUT)/sim

# OpenROAD's power at TT; $(1) is the folder, $(2) the scope of the design
# in the activity file
define power_analysis
	@mkdir -p $(1)
	rm -f $(1)/instances.tsv
	$(POWER_TIME) $(1)/time_power.txt env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_SETUP=flow/setup.tcl \
	  POWER_DB=$(POWER_DB) POWER_LIBS=$(POWER_OUT)/libs.txt POWER_SAIF=$(POWER_OUT)/sim/workload.saif \
	  POWER_SDC=$$($(PYTHON_EXE) scripts/power_bench.py $(POWER_BENCH) sdc) POWER_SCOPE=$(2) POWER_OUT=$(1) POWER_PID=$$$$ \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/power_estimate.tcl > $(1)/power.log 2>&1 \
	  || { grep -E 'ERROR|FAIL' $(1)/power.log | head -20; echo "FAIL power-estimate: OpenROAD stopped, see $(1)/power.log"; exit 1; }
endef

$(POWER_OUT)/power.inputs: $(POWER_OUT)/sim/workload.saif FORCE
	$(call stamp,$(POWER_DB) $(POWER_OUT)/libs.txt $(POWER_OUT)/sim/workload.saif \
	  $$($(PYTHON_EXE) scripts/power_bench.py $(POWER_BENCH) sdc) flow/setup.tcl scripts/power_estimate.tcl)

$(POWER_OUT)/instances.tsv: $(POWER_OUT)/power.inputs
	$(call power_analysis,$(POWER_OUT),$$($(PYTHON_EXE) scripts/power_bench.py $(POWER_BENCH) top)/dut)

power-estimate: $(POWER_OUT)/instances.tsv
	$(PYTHON_EXE) scripts/power_report.py $(POWER_OUT) $(POWER_LIMITS)

# The estimate must fail when the activity is read with the bench's top as
# the design's scope, one level too high, where no pin matches.
test-power-estimate: $(POWER_OUT)/instances.tsv
	$(call power_analysis,$(POWER_OUT)/test_scope,$$($(PYTHON_EXE) scripts/power_bench.py $(POWER_BENCH) top))
	@if $(PYTHON_EXE) scripts/power_report.py $(POWER_OUT)/test_scope $(POWER_LIMITS) > $(POWER_OUT)/test_scope/report.log; then \
	  tail -5 $(POWER_OUT)/test_scope/report.log; echo "the power estimate passed activity read at the wrong scope"; exit 1; \
	elif grep -q '^FAIL activity: only .* of the pins have activity from the simulation' $(POWER_OUT)/test_scope/report.log; then \
	  grep '^FAIL activity' $(POWER_OUT)/test_scope/report.log; echo "the power estimate failed as it must"; \
	else \
	  tail -20 $(POWER_OUT)/test_scope/report.log; echo "the power estimate failed for another reason"; exit 1; \
	fi

# C0 at its clock tree stage, with C0's bench and limits
C0_POWER_DB ?= $(C0)/flow/cts.odb

c0-power-estimate:
	$(MAKE) --no-print-directory power-estimate POWER_DB=$(C0_POWER_DB) POWER_BENCH=$(C0_DESIGN) \
	  POWER_OUT=$(C0)/power POWER_LIMITS=signoff/wfq_slice_c0.limits.toml
