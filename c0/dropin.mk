# C0 drop-in: its abstract and timing models against A0's

DROPIN ?= build/dropin
DROPIN_REVISION ?= c0
DROPIN_REFERENCE ?= views/a0
DROPIN_CANDIDATE ?= build/views/$(DROPIN_REVISION)
DROPIN_CHECK = $(PYTHON_EXE) scripts/dropin_check.py \
	--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--tracks $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

.PHONY: check-dropin test-check-dropin

# The views are not built here: make them first with
#   make views VIEWS_REVISION=c0 VIEWS_DB=... VIEWS_NETLIST=... VIEWS_GDS=...
check-dropin:
	$(DROPIN_CHECK) $(DROPIN_REFERENCE) $(DROPIN_CANDIDATE)

# The check must pass A0 against itself, and fail on copies of A0 with
# gnt_valid one M4 track higher, with every insertion figure at TT 15 ps
# later, with an M7 obstruction over a reserved track, and with gnt_valid's
# clock-to-output rise at TT 11 ps later, each on that item alone. The
# expected lines name the differences, not A0's own figures, which change
# with each layout.
DROPIN_CASES = moved-pin:'^FAIL LEF pins: 1 problem: gnt_valid has M4 (0.000 73.968 0.240 73.992) where the reference has M4 (0.000 73.920' \
	late-insertion:'^FAIL TT insertion: early [0-9.]* ps against [0-9.]* (+15.0), late [0-9.]* ps against [0-9.]* (+15.0), limit 10 ps' \
	m7-obstruction:'^FAIL LEF M7 reservation: the candidate covers 1 reserved track more than the reference, the first at 100.816 um' \
	shifted-arc:'^FAIL TT port arcs: 688 arcs judged at the reference index points, limit 10 ps, 1 beyond it; the worst gnt_valid from clk rising_edge cell_rise, [0-9.]* ps against [0-9.]* (+11.0) at [0-9.]* fF load$$'

test-check-dropin:
	@mkdir -p $(DROPIN)
	@$(DROPIN_CHECK) views/a0 views/a0 > $(DROPIN)/a0.log || \
	  { cat $(DROPIN)/a0.log; echo "the drop-in check failed A0 against itself"; exit 1; }
	@echo "the drop-in check passed A0 against itself"
	@for case in $(DROPIN_CASES); do \
	  name=$${case%%:*}; log=$(DROPIN)/$$name.log; \
	  $(PYTHON_EXE) tests/cases/dropin_case.py views/a0 $(DROPIN)/$$name $$name || exit 1; \
	  if $(DROPIN_CHECK) views/a0 $(DROPIN)/$$name > $$log; then \
	    cat $$log; echo "the drop-in check passed the $$name copy"; exit 1; \
	  elif grep -q "$${case#*:}" $$log && [ $$(grep -c '^FAIL' $$log) -eq 1 ]; then \
	    grep '^FAIL' $$log; echo "the drop-in check failed on the $$name copy as it must"; \
	  else \
	    grep -v '^PASS' $$log; echo "the drop-in check failed on the $$name copy for another reason"; exit 1; \
	  fi; \
	done
