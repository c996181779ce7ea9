# Port checks of a revision's hand-off views: the standalone constraints
# against the committed ones, and no path between the ports and the SRAMs

PORT_REVISION ?= a0
PORT_VIEWS ?= build/views/$(PORT_REVISION)
PORT_DB ?= $(PORT_DB_$(PORT_REVISION))
PORT_DB_a0 = $(BUILD)/final.odb
PORT_DB_b0 = $(B0)/final.odb
PORT_DB_c0 = $(C0_FINAL)
PORT_NETLIST ?= $(PORT_VIEWS)/wfq_slice.v
PORT_OUT ?= build/integration/$(PORT_REVISION)
PORT_JOBS ?= 3
PORT_MODES = func shift
PORT_CORNERS = SS TT FF

PORT_SLACKS = $(foreach kind,committed standalone,$(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS), \
	$(PORT_OUT)/$(kind)_$(mode)_$(corner).slack)))
PORT_FILES = $(PORT_DB) $(PORT_NETLIST) $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/wfq_slice_$(corner).spef) \
	$(foreach mode,$(PORT_MODES),constraints/wfq_slice_$(mode).sdc \
	  $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/wfq_slice_$(mode)_$(corner).sdc))

# a session's name, e.g. standalone_func_SS, to its files
port_word = $(word $(2),$(subst _, ,$(1)))
port_spef = $(PORT_VIEWS)/wfq_slice_$(call port_word,$(1),3).spef
port_sdc = $(strip $(if $(filter committed,$(call port_word,$(1),1)),constraints/wfq_slice_$(call port_word,$(1),2).sdc, \
	$(PORT_VIEWS)/wfq_slice_$(call port_word,$(1),2)_$(call port_word,$(1),3).sdc))

.PHONY: port-checks test-port-checks
.PRECIOUS: $(PORT_OUT)/%.slack.inputs $(PORT_OUT)/paths.inputs

# Sessions of one thread each, PORT_JOBS at a time. A session that fails
# leaves no table, and the comparison then fails on it.
port-checks:
	@missing=0; for file in $(PORT_FILES); do \
	  test -s $$file || { echo "FAIL inputs: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "FAIL port checks of $(PORT_REVISION): inputs missing"; exit 1; }
	-@$(MAKE) --no-print-directory -k -j $(PORT_JOBS) $(PORT_SLACKS) $(PORT_OUT)/paths.txt
	@status=0; \
	for mode in $(PORT_MODES); do for corner in $(PORT_CORNERS); do \
	  $(PYTHON_EXE) scripts/port_compare.py "$$mode $$corner" $(PORT_OUT)/committed_$${mode}_$$corner.slack \
	    $(PORT_OUT)/standalone_$${mode}_$$corner.slack || status=1; \
	done; done; \
	grep '^PASS\|^FAIL' $(PORT_OUT)/paths.txt 2>/dev/null || { echo "FAIL paths: no result in $(PORT_OUT)/paths.txt"; status=1; }; \
	if grep -q '^FAIL' $(PORT_OUT)/paths.txt 2>/dev/null; then status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS port checks of $(PORT_REVISION)"; \
	else echo "FAIL port checks of $(PORT_REVISION)"; exit 1; fi

# worst setup and hold slack of every port, one mode and corner
$(PORT_OUT)/%.slack.inputs: FORCE
	$(call stamp,$(PORT_DB) $(call port_spef,$*) $(call port_sdc,$*) flow/views/corner.tcl scripts/port_checks.tcl)

$(PORT_OUT)/%.slack: $(PORT_OUT)/%.slack.inputs
	@mkdir -p $(PORT_OUT)/logs
	@rm -f $@
	WFQ_STEP=slacks WFQ_DB=$(PORT_DB) WFQ_SPEF=$(call port_spef,$*) WFQ_CORNER=$(call port_word,$*,3) \
	  WFQ_SDC=$(call port_sdc,$*) WFQ_OUT=$@.$$$$ FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/port_checks.tcl > $(PORT_OUT)/logs/$*.log 2>&1 \
	  && scripts/check_sdc_log.sh $(PORT_OUT)/logs/$*.log > $(PORT_OUT)/logs/$*_sdc.log \
	  && mv $@.$$$$ $@ || { cat $(PORT_OUT)/logs/$*_sdc.log 2>/dev/null; tail -5 $(PORT_OUT)/logs/$*.log; rm -f $@.$$$$; exit 1; }

# paths between the ports and the SRAMs, in func at SS
$(PORT_OUT)/paths.inputs: FORCE
	$(call stamp,$(PORT_NETLIST) $(PORT_VIEWS)/wfq_slice_func_SS.sdc scripts/port_checks.tcl)

$(PORT_OUT)/paths.txt: $(PORT_OUT)/paths.inputs
	@mkdir -p $(PORT_OUT)/logs
	@rm -f $@
	WFQ_STEP=paths WFQ_NETLIST=$(PORT_NETLIST) WFQ_SDC=$(PORT_VIEWS)/wfq_slice_func_SS.sdc WFQ_OUT=$@.$$$$ \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads 1 scripts/port_checks.tcl > $(PORT_OUT)/logs/paths.log 2>&1 \
	  && scripts/check_sdc_log.sh $(PORT_OUT)/logs/paths.log > $(PORT_OUT)/logs/paths_sdc.log \
	  && mv $@.$$$$ $@ || { cat $(PORT_OUT)/logs/paths_sdc.log 2>/dev/null; tail -5 $(PORT_OUT)/logs/paths.log; rm -f $@.$$$$; exit 1; }

# The comparison must fail on a copy of the standalone constraints with
# rpl_ready's maximum delay 5 ps later, on that port alone, and the path
# check on a copy of the netlist in which evt_data[3] also drives the first
# SRAM's lowest address bit.
PORT_CASES = $(PORT_OUT)/cases
PORT_CASE_LINES = moved-delay:'^FAIL func SS: largest difference (4\.99|5\.00)[0-9]* ps at rpl_ready \(setup\), .*, 1 problem: rpl_ready setup ' \
	sram-address:'^FAIL paths input to SRAM: .* from evt_data\[3\] to g_tag_bank\[0\]\.u_tag_bank\.u_macro/addr_in\[0\]$$'

test-port-checks:
	@for case in $(PORT_CASE_LINES); do \
	  name=$${case%%:*}; views=$(PORT_CASES)/$$name/views; out=$(PORT_CASES)/$$name; log=$$out/check.log; \
	  $(PYTHON_EXE) tests/cases/port_case.py $(PORT_VIEWS) $$views $$name || exit 1; \
	  if [ $$name = moved-delay ]; then \
	    $(MAKE) --no-print-directory -k -j 2 PORT_VIEWS=$$views PORT_OUT=$$out \
	      $$out/committed_func_SS.slack $$out/standalone_func_SS.slack > $$out.make.log 2>&1; \
	    $(PYTHON_EXE) scripts/port_compare.py "func SS" $$out/committed_func_SS.slack $$out/standalone_func_SS.slack > $$log; \
	  else \
	    $(MAKE) --no-print-directory PORT_VIEWS=$$views PORT_NETLIST=$$views/wfq_slice.v PORT_OUT=$$out \
	      $$out/paths.txt > $$out.make.log 2>&1; \
	    cat $$out/paths.txt > $$log 2>&1; \
	  fi; \
	  if ! grep -q '^FAIL' $$log; then \
	    cat $$log; echo "the port checks passed the $$name copy"; exit 1; \
	  elif grep -Eq "$${case#*:}" $$log && [ $$(grep -c '^FAIL' $$log) -eq 1 ]; then \
	    grep '^FAIL' $$log; echo "the port checks failed on the $$name copy as it must"; \
	  else \
	    cat $$log; tail -5 $$out.make.log; echo "the port checks failed on the $$name copy for another reason"; exit 1; \
	  fi; \
	done

# Scan timing of the routed block in each mode and corner with the kit's own
# cell views: every register clocked, every chain link timed for setup and
# hold, every scan port timed (scan_en only in shift), no clock arc of a gate
# disabled
SCAN_TIMING = $(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(PORT_OUT)/scan_$(mode)_$(corner).txt))

.PHONY: scan-timing test-scan-timing
.PRECIOUS: $(PORT_OUT)/scan_%.txt.inputs

scan-timing:
	-@$(MAKE) --no-print-directory -k -j $(PORT_JOBS) $(SCAN_TIMING)
	@status=0; for mode in $(PORT_MODES); do for corner in $(PORT_CORNERS); do \
	  file=$(PORT_OUT)/scan_$${mode}_$$corner.txt; \
	  grep -h '^registers\|^chain links\|^scan ports\|^worst' $$file 2>/dev/null | sed "s/^/$$mode $$corner /"; \
	  grep '^PASS scan timing\|^FAIL scan timing' $$file 2>/dev/null || { echo "FAIL scan timing $$mode $$corner: no result"; status=1; }; \
	  grep -q '^PASS scan timing' $$file 2>/dev/null || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "PASS scan timing of $(PORT_REVISION)"; \
	else echo "FAIL scan timing of $(PORT_REVISION)"; exit 1; fi

$(PORT_OUT)/scan_%.txt.inputs: FORCE
	$(call stamp,$(PORT_DB) $(call port_spef,x_$*) constraints/wfq_slice_$(call port_word,$*,1).sdc flow/views/corner.tcl scripts/scan_timing.tcl)

$(PORT_OUT)/scan_%.txt: $(PORT_OUT)/scan_%.txt.inputs
	@mkdir -p $(PORT_OUT)/logs
	@rm -f $@
	WFQ_MODE=$(call port_word,$*,1) WFQ_CORNER=$(call port_word,$*,2) WFQ_DB=$(PORT_DB) WFQ_SPEF=$(call port_spef,x_$*) \
	  WFQ_SDC=constraints/wfq_slice_$(call port_word,$*,1).sdc FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/scan_timing.tcl > $(PORT_OUT)/logs/scan_$*.log 2>&1; \
	  scripts/check_sdc_log.sh $(PORT_OUT)/logs/scan_$*.log > $(PORT_OUT)/logs/scan_$*_sdc.log \
	  && grep -q '^PASS scan timing\|^FAIL scan timing' $(PORT_OUT)/logs/scan_$*.log \
	  && cp $(PORT_OUT)/logs/scan_$*.log $@ || { cat $(PORT_OUT)/logs/scan_$*_sdc.log; tail -5 $(PORT_OUT)/logs/scan_$*.log; exit 1; }

# The check must fail on shift constraints that hold the scan_en port at 1,
# which the timer carries to the gates' test enables.
test-scan-timing:
	@mkdir -p $(PORT_OUT)/cases
	sed '/^set scan_flops/d; s/^set_case_analysis 1 .*lib_pin_name == SE.*/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/wfq_slice_shift.sdc > $(PORT_OUT)/cases/port_held.sdc
	@grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(PORT_OUT)/cases/port_held.sdc || { echo "no port-held copy made"; exit 1; }
	@log=$(PORT_OUT)/cases/port_held.log; \
	WFQ_MODE=shift WFQ_CORNER=SS WFQ_DB=$(PORT_DB) WFQ_SPEF=$(PORT_VIEWS)/wfq_slice_SS.spef \
	  WFQ_SDC=$(PORT_OUT)/cases/port_held.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -threads 1 scripts/scan_timing.tcl > $$log 2>&1; \
	if grep -q '^PASS scan timing' $$log; then \
	  grep '^PASS' $$log; echo "the scan timing check passed a held scan_en port"; exit 1; \
	elif grep -Eq '^FAIL scan timing shift SS: [1-9][0-9]* registers without a clock, .* [1-9] gate clock arcs disabled' $$log; then \
	  grep '^disabled\|^registers\|^chain\|^scan ports\|^FAIL' $$log; echo "the scan timing check failed as it must"; \
	else \
	  tail -20 $$log; echo "the scan timing check failed for another reason"; exit 1; \
	fi
