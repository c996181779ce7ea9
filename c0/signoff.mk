# C0 views and the own checks of its routed block

C0_FINAL = $(C0_FLOW)/final.odb
C0_CLOCK_SPEF = build/signoff/wfq_slice_c0/parasitics/SS.spef

.PHONY: c0-views c0-check-clock test-c0-check-clock c0-sims c0-lef c0-signoff

c0-views:
	$(MAKE) --no-print-directory views VIEWS_REVISION=c0 VIEWS_DB=$(C0_FINAL) \
	  VIEWS_NETLIST=$(C0_FLOW)/final.v VIEWS_GDS=$(C0_FLOW)/final.gds

# The clock targets read the SPEF of C0's sign-off run.
C0_CLOCK = env WFQ_CLOCK_GATES=278 WFQ_GATE_FANOUT=36 $(MAKE) --no-print-directory \
	BUILD=$(C0_FLOW) CLOCK_DB=$(C0_FINAL) CLOCK_SPEF=$(C0_CLOCK_SPEF)

c0-check-clock:
	$(C0_CLOCK) check-clock

test-c0-check-clock:
	$(C0_CLOCK) test-check-clock

c0-sims:
	WFQ_CHAINS_KEY=c0-scan-chains $(MAKE) --no-print-directory -k scan-sim xcheck test-scan-sim test-xcheck \
	  NETLIST_DB=$(C0_FINAL) SIM=build/sim_c0

c0-lef:
	$(MAKE) --no-print-directory check-lef test-check-lef VIEWS_REVISION=c0 VIEWS_DB=$(C0_FINAL) \
	  VIEWS_NETLIST=$(C0_FLOW)/final.v VIEWS_GDS=$(C0_FLOW)/final.gds

# C0 alone from a clean checkout: GDS, sign-off and own checks
c0-signoff:
	scripts/signoff.sh c0
