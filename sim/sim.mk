# Gate-level simulations of a netlist written from a database

SIM ?= build/sim
NETLIST_DB ?= $(BUILD)/final.odb
NETLIST ?= $(SIM)/wfq_slice.v

.PHONY: scan-sim test-scan-sim xcheck test-xcheck

# The netlist is written again on every run, because NETLIST_DB may point
# at another stage with an older date.
$(SIM)/wfq_slice.v: $(NETLIST_DB) FORCE
	@mkdir -p $(@D)
	WFQ_DB=$< WFQ_NETLIST=$@.$$$$ $(OPENROAD) -exit -no_init flow/write_netlist.tcl > $(SIM)/write_netlist.log 2>&1 \
	  && mv $@.$$$$ $@ || { tail -20 $(SIM)/write_netlist.log; rm -f $@.$$$$; exit 1; }

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# have the same functions, so their models are the RVT ones renamed.
CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODELS = model/fakeram_256x64.v model/fakeram_256x128.v
MODELS = $(SIM)/models.f

$(MODELS): $(CELL_MODELS) $(MACRO_MODELS)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS) > $(SIM)/cells_lvt.v.$$$$ && mv $(SIM)/cells_lvt.v.$$$$ $(SIM)/cells_lvt.v
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(CELL_MODELS) > $(SIM)/cells_slvt.v.$$$$ && mv $(SIM)/cells_slvt.v.$$$$ $(SIM)/cells_slvt.v
	@printf '%s\n' $(CELL_MODELS) $(SIM)/cells_lvt.v $(SIM)/cells_slvt.v $(MACRO_MODELS) > $@.$$$$ && mv $@.$$$$ $@

# scan shift through every chain
scan-sim: $(NETLIST) $(MODELS)
	scripts/scan_sim.sh $(NETLIST) $(MODELS) $(SIM)/scan

# The scan check must fail on a netlist with two SI pins of chain 3 swapped,
# which leaves 100 flops in a loop, and on one with the SE pin of a flop of
# chain 5 tied low, which only the shift shows. The bad netlists are made
# from the chain order of the good one, whose trace may fail on length
# alone.
test-scan-sim: $(NETLIST) $(MODELS)
	@mkdir -p $(SIM)/test_scan
	@rm -f $(SIM)/test_scan/chains.rpt
	python3 scripts/scan_trace.py $(NETLIST) $(SIM)/test_scan/chains.rpt $(SIM)/test_scan/chains.vh \
	  > $(SIM)/test_scan/trace.log || test -s $(SIM)/test_scan/chains.rpt
	sed 's/longest [0-9]* flops/longest 100 flops/' signoff/pending > $(SIM)/test_scan/planted_pending
	@if WFQ_PENDING=$(SIM)/test_scan/planted_pending python3 scripts/scan_trace.py $(NETLIST) \
	    $(SIM)/test_scan/planted.rpt $(SIM)/test_scan/planted.vh > $(SIM)/test_scan/planted.log 2>&1; then \
	  echo "the trace passed chains longer than signoff/pending lists"; exit 1; \
	elif grep -q '^FAIL trace: chain .* over the limit' $(SIM)/test_scan/planted.log; then \
	  grep -m 1 '^FAIL trace' $(SIM)/test_scan/planted.log; echo "the trace failed as it must"; \
	else \
	  tail -5 $(SIM)/test_scan/planted.log; echo "the trace failed for another reason"; exit 1; \
	fi
	python3 tests/cases/scan_break.py swap $(NETLIST) $(SIM)/test_scan/chains.rpt $(SIM)/test_scan/swap.v
	@if scripts/scan_sim.sh $(SIM)/test_scan/swap.v $(MODELS) $(SIM)/test_scan/swap > $(SIM)/test_scan/swap.log 2>&1; then \
	  echo "scan-sim passed a netlist with two SI pins swapped"; exit 1; \
	elif grep -q '^FAIL trace: 100 scan flops are in no chain' $(SIM)/test_scan/swap.log; then \
	  grep '^FAIL trace: 100 ' $(SIM)/test_scan/swap.log; echo "scan-sim failed as it must"; \
	else \
	  tail -20 $(SIM)/test_scan/swap.log; echo "scan-sim failed for another reason"; exit 1; \
	fi
	python3 tests/cases/scan_break.py enable $(NETLIST) $(SIM)/test_scan/chains.rpt $(SIM)/test_scan/enable.v
	@if scripts/scan_sim.sh $(SIM)/test_scan/enable.v $(MODELS) $(SIM)/test_scan/enable > $(SIM)/test_scan/enable.log 2>&1; then \
	  echo "scan-sim passed a netlist with a flop's SE tied low"; exit 1; \
	elif [ "$$(grep -c '^FAIL chain' $(SIM)/test_scan/enable.log)" = 1 ] && grep -q '^FAIL chain 5:' $(SIM)/test_scan/enable.log; then \
	  grep -E '^(MISMATCH|FAIL) chain 5' $(SIM)/test_scan/enable.log; echo "scan-sim failed as it must"; \
	else \
	  tail -20 $(SIM)/test_scan/enable.log; echo "scan-sim failed for another reason"; exit 1; \
	fi

# unknown control outputs after reset
xcheck: $(NETLIST) $(MODELS)
	scripts/xcheck.sh $(NETLIST) $(MODELS) $(SIM)/xcheck

# The unknown-value check must fail on a netlist in which the flop nearest
# gnt_valid has no reset.
test-xcheck: $(NETLIST) $(MODELS)
	@mkdir -p $(SIM)/test_xcheck
	python3 tests/cases/no_reset.py $(NETLIST) gnt_valid $(SIM)/test_xcheck/no_reset.v
	@if scripts/xcheck.sh $(SIM)/test_xcheck/no_reset.v $(MODELS) $(SIM)/test_xcheck/no_reset > $(SIM)/test_xcheck/no_reset.log 2>&1; then \
	  echo "xcheck passed a netlist with an unknown grant flop"; exit 1; \
	elif grep -q '^X cycle .* gnt_valid x' $(SIM)/test_xcheck/no_reset.log; then \
	  grep -m 3 '^X cycle' $(SIM)/test_xcheck/no_reset.log; grep '^FAIL' $(SIM)/test_xcheck/no_reset.log; \
	  echo "xcheck failed as it must"; \
	else \
	  tail -20 $(SIM)/test_xcheck/no_reset.log; echo "xcheck failed for another reason"; exit 1; \
	fi

# Grant rates of flows that all sit in one tag bank, with and without the
# scrub rewriting that bank, on the RTL. The bench fails only on a stall or a
# protocol fault; the rates are figures, printed from its log.
RATE = build/rate

.PHONY: rate-bench

rate-bench:
	@mkdir -p $(RATE)
	jq '.bench.top = "wfq_rate_tb" | .bench.files = ["tb/rate/wfq_rate_tb.sv"] | .bench.plusargs = ["+case=one_bank"] | .bench.seconds = 120' \
	  design.json > $(RATE)/design.json
	scripts/gate_checks.sh build $(RATE)/design.json "$(MACRO_MODELS)" $(RATE)/bench
	scripts/gate_checks.sh run $(RATE)/design.json $(RATE)/bench
	grep -h '^FIGURE' $(RATE)/bench/runs/*.log
