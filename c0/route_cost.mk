# First detailed routing pass of a globally routed database, for the cost study

ROUTE_DB ?= $(BUILD)/grt.odb
ROUTE_SDC ?= $(RESULTS)/5_1_grt.sdc
ROUTE_CONFIG ?= $(FLOW_CONFIG)
ROUTE_OUT ?= build/route_cost
ROUTE_RESULTS = $(ROUTE_OUT)/orfs/results/asap7/wfq_slice/base

.PHONY: route-first-pass route-markers test-route-markers

# The flow's own detailed route, stopped after its first pass
# (-droute_end_iter 0), so that the router's final marker report holds that
# pass's markers. With a report step of 1 and two passes the router wrote
# no report after the first pass on A0's block.
route-first-pass:
	@test -s $(ROUTE_DB) || { echo "FAIL route-first-pass: no database $(ROUTE_DB)"; exit 1; }
	rm -rf $(ROUTE_OUT)
	mkdir -p $(ROUTE_RESULTS)
	cp $(ROUTE_DB) $(ROUTE_RESULTS)/5_1_grt.odb
	cp $(ROUTE_SDC) $(ROUTE_RESULTS)/5_1_grt.sdc
	/usr/bin/time -v -o $(ROUTE_OUT)/time.txt $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) WORK_HOME=$(CURDIR)/$(ROUTE_OUT)/orfs \
	  DETAILED_ROUTE_ARGS="-droute_end_iter 0 -verbose 1" do-5_2_route > $(ROUTE_OUT)/route.log 2>&1 \
	  || { tail -20 $(ROUTE_OUT)/route.log; exit 1; }
	$(MAKE) --no-print-directory route-markers ROUTE_MARKERS=$(ROUTE_OUT)/orfs/reports/asap7/wfq_slice/base/5_route_drc.rpt
	@echo "first pass done: $(ROUTE_OUT)"

# The cells, rails and layers under a marker report, on the database that
# was routed
ROUTE_MARKERS ?= $(ROUTE_OUT)/orfs/reports/asap7/wfq_slice/base/5_route_drc.rpt
route-markers:
	WFQ_DB=$(ROUTE_DB) WFQ_MARKERS=$(ROUTE_MARKERS) WFQ_OUT=$(ROUTE_OUT)/markers.txt \
	  $(OPENROAD) -exit -no_init scripts/route_markers.tcl
	@cat $(ROUTE_OUT)/markers.txt

# The marker count must fail on a report with a line that it cannot read.
test-route-markers:
	@mkdir -p $(ROUTE_OUT)
	printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 2.0) - (1.1, 2.1) on Layer M2\n\tbox (3.0, 4.0) on M3\n' \
	  > $(ROUTE_OUT)/unread.rpt
	@if WFQ_DB=$(ROUTE_DB) WFQ_MARKERS=$(ROUTE_OUT)/unread.rpt WFQ_OUT=$(ROUTE_OUT)/unread.txt \
	    $(OPENROAD) -exit -no_init scripts/route_markers.tcl > $(ROUTE_OUT)/unread.log 2>&1; then \
	  echo "route_markers.tcl passed a report with an unread line"; exit 1; \
	elif grep -q '^FAIL route markers: 1 lines of .* not read' $(ROUTE_OUT)/unread.log; then \
	  grep '^FAIL' $(ROUTE_OUT)/unread.log; echo "route_markers.tcl failed as it must"; \
	else \
	  tail -5 $(ROUTE_OUT)/unread.log; echo "route_markers.tcl failed for another reason"; exit 1; \
	fi
