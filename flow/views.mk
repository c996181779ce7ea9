# Hand-off views of a routed revision: GDS, abstract, timing models, netlist,
# parasitics and standalone constraints. B0 gives its own files, e.g.
#   make views VIEWS_REVISION=b0 VIEWS_DB=... VIEWS_NETLIST=... VIEWS_GDS=...

VIEWS_REVISION ?= a0
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_NETLIST ?= $(BUILD)/final.v
VIEWS_GDS ?= $(BUILD)/final.gds
VIEWS_CONSTRAINTS ?= constraints
VIEWS_OUT ?= build/views/$(VIEWS_REVISION)
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift

VIEWS = $(VIEWS_OUT)/wfq_slice.gds $(VIEWS_OUT)/wfq_slice.v $(VIEWS_OUT)/wfq_slice.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/wfq_slice_$(corner).lib $(VIEWS_OUT)/wfq_slice_$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/wfq_slice_$(mode)_$(corner).sdc))
VIEWS_SCRIPTS = flow/views.mk $(sort $(wildcard flow/views/*.tcl))
VIEWS_INPUTS = $(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_GDS) $(VIEWS_SCRIPTS) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_CONSTRAINTS)/wfq_slice_$(mode).sdc)

.PHONY: views check-lef test-check-lef

views: $(VIEWS)
	@$(PYTHON_EXE) flow/views/arcs.py $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/wfq_slice_$(corner).lib)

# The flow's targets are no prerequisites here, so the views never start a
# build of the block: they are redone when the content of the revision's
# files or of the view scripts changes.
$(VIEWS_OUT)/views.inputs: FORCE
	@for file in $(VIEWS_DB) $(VIEWS_NETLIST) $(VIEWS_GDS); do \
	  test -s $$file || { echo "views: $$file is missing, build the revision first"; exit 1; }; \
	done
	$(call stamp,$(VIEWS_INPUTS))

# layout and netlist as built
$(VIEWS_OUT)/wfq_slice.gds: $(VIEWS_OUT)/views.inputs
	cp $(VIEWS_GDS) $@

$(VIEWS_OUT)/wfq_slice.v: $(VIEWS_OUT)/views.inputs
	cp $(VIEWS_NETLIST) $@

# abstract
$(VIEWS_OUT)/wfq_slice.lef: $(VIEWS_OUT)/views.inputs
	@mkdir -p $(VIEWS_LOGS)
	WFQ_DB=$(VIEWS_DB) WFQ_OUT=$@.$$$$ WFQ_REVISION=$(VIEWS_REVISION) \
	  $(OPENROAD) -exit -no_init flow/views/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  && mv $@.$$$$ $@ || { tail -20 $(VIEWS_LOGS)/abstract.log; rm -f $@.$$$$; exit 1; }

# The kit has one set of extraction rules, so the three corners share one
# extraction.
$(VIEWS_OUT)/wfq_slice_SS.spef: $(VIEWS_OUT)/views.inputs
	@mkdir -p $(VIEWS_LOGS)
	WFQ_DB=$(VIEWS_DB) WFQ_SPEF=$@.$$$$ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/views/extract.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
	  && mv $@.$$$$ $@ || { tail -20 $(VIEWS_LOGS)/extract.log; rm -f $@.$$$$; exit 1; }

$(VIEWS_OUT)/wfq_slice_TT.spef $(VIEWS_OUT)/wfq_slice_FF.spef: $(VIEWS_OUT)/wfq_slice_SS.spef
	cp $< $@

# Standalone constraints for each mode and corner (wfq_slice_MODE_CORNER.sdc),
# each from one session with that corner alone.
$(VIEWS_OUT)/wfq_slice_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/wfq_slice_$(corner).spef)
	@mkdir -p $(VIEWS_LOGS)
	mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	WFQ_DB=$(VIEWS_DB) WFQ_SPEF=$(VIEWS_OUT)/wfq_slice_$$corner.spef WFQ_CORNER=$$corner \
	  WFQ_MODE=$$mode WFQ_SDC=$(VIEWS_CONSTRAINTS)/wfq_slice_$$mode.sdc WFQ_REVISION=$(VIEWS_REVISION) \
	  WFQ_OUT=$@.$$$$ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/views/sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
	  && mv $@.$$$$ $@ || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; rm -f $@.$$$$; exit 1; }

# timing models in functional mode, one session a corner
$(VIEWS_OUT)/wfq_slice_%.lib: $(VIEWS_OUT)/wfq_slice_func_%.sdc $(VIEWS_OUT)/wfq_slice_%.spef
	@mkdir -p $(VIEWS_LOGS)
	WFQ_DB=$(VIEWS_DB) WFQ_SPEF=$(VIEWS_OUT)/wfq_slice_$*.spef WFQ_CORNER=$* WFQ_SDC=$< \
	  WFQ_MODEL_SDC=$(VIEWS_LOGS)/model_$*.sdc WFQ_REVISION=$(VIEWS_REVISION) WFQ_OUT=$@.$$$$ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/views/timing_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	  && mv $@.$$$$ $@ || { tail -20 $(VIEWS_LOGS)/model_$*.log; rm -f $@.$$$$; exit 1; }

# the abstract against its database
check-lef: $(VIEWS_OUT)/wfq_slice.lef
	LEF=$< PLACED=$(VIEWS_DB) $(OPENROAD) -exit -no_init scripts/check_lef.tcl

# The check must fail on the abstract with an obstruction planted on a
# reserved M7 track, and on nothing else.
test-check-lef: $(VIEWS_OUT)/wfq_slice.lef
	@mkdir -p $(VIEWS_LOGS)
	LEF=$< PLACED=$(VIEWS_DB) OUT=$(VIEWS_LOGS)/planted_obstruction.lef \
	  $(OPENROAD) -exit -no_init tests/cases/lef_obstruction.tcl > $(VIEWS_LOGS)/planted_obstruction.log 2>&1 \
	  || { cat $(VIEWS_LOGS)/planted_obstruction.log; exit 1; }
	@if LEF=$(VIEWS_LOGS)/planted_obstruction.lef PLACED=$(VIEWS_DB) \
	    $(OPENROAD) -exit -no_init scripts/check_lef.tcl > $(VIEWS_LOGS)/planted_obstruction_check.log 2>&1; then \
	  echo "check_lef passed an obstruction on a reserved M7 track"; exit 1; \
	elif grep -q '^FAIL M7 reservation: 1 problems, first: obstruction M7 shape .* within a spacing of 1 reserved tracks' $(VIEWS_LOGS)/planted_obstruction_check.log \
	    && [ $$(grep -c '^FAIL' $(VIEWS_LOGS)/planted_obstruction_check.log) -eq 1 ]; then \
	  grep '^FAIL' $(VIEWS_LOGS)/planted_obstruction_check.log; echo "check_lef failed as it must"; \
	else \
	  tail -20 $(VIEWS_LOGS)/planted_obstruction_check.log; echo "check_lef failed for another reason"; exit 1; \
	fi
