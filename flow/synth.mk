# synthesis
# LVT comes first, so flops and clock buffers are LVT. With no adder map
# and yosys' own abc pass skipped, ABC maps adders and comparators with the
# rest of the logic, for delay. DFFHQx4 goes into DONT_USE_CELLS on make's
# command line (see the Makefile), because the platform overwrites the
# variable here.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(WFQ_FLOW)/synth.tcl
