# wfq_slice block settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = wfq_slice
export DESIGN_NICKNAME = wfq_slice

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export WFQ_FLOW = $(PROJECT_DIR)/flow
export WFQ_SDC = $(PROJECT_DIR)/constraints/wfq_slice_func.sdc

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(WFQ_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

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

# per-stage setup and timing corners
export LAYER_PARASITICS_FILE = $(WFQ_FLOW)/setup.tcl
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNERS = WC BC
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(WFQ_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(WFQ_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(WFQ_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(WFQ_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(WFQ_FLOW)/pdn.tcl
export POST_PDN_TCL = $(WFQ_FLOW)/m7_reserve.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(WFQ_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(WFQ_FLOW)/detail_place.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export PRE_CTS_TCL = $(WFQ_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(WFQ_FLOW)/cts_repair.tcl
