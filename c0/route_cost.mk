# First detailed routing pass of a globally routed database, for the cost study

ROUTE_DB ?= $(BUILD)/grt.odb
ROUTE_SDC ?= $(RESULTS)/5_1_grt.sdc
ROUTE_CONFIG ?= $(FLOW_CONFIG)
ROUTE_OUT ?= build/route_cost
ROUTE_RESULTS = $(ROUTE_OUT)/orfs/results/asap7/wfq_slice/base

.PHONY: route-first-pass

# The flow's own detailed route for two passes. With a report step of 1 the
# router wrote no marker report after pass 0 on A0's block, so the study
# still needs another way to keep that pass's markers.
route-first-pass:
	@test -s $(ROUTE_DB) || { echo "FAIL route-first-pass: no database $(ROUTE_DB)"; exit 1; }
	rm -rf $(ROUTE_OUT)
	mkdir -p $(ROUTE_RESULTS)
	cp $(ROUTE_DB) $(ROUTE_RESULTS)/5_1_grt.odb
	cp $(ROUTE_SDC) $(ROUTE_RESULTS)/5_1_grt.sdc
	/usr/bin/time -v -o $(ROUTE_OUT)/time.txt $(ORFS) DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) WORK_HOME=$(CURDIR)/$(ROUTE_OUT)/orfs \
	  DETAILED_ROUTE_ARGS="-droute_end_iter 1 -drc_report_iter_step 1 -verbose 1" do-5_2_route > $(ROUTE_OUT)/route.log 2>&1 \
	  || { tail -20 $(ROUTE_OUT)/route.log; exit 1; }
	@echo "first pass done: $(ROUTE_OUT)"
