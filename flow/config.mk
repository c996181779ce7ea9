# wfq_slice block settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = wfq_slice
export DESIGN_NICKNAME = wfq_slice

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export WFQ_FLOW = $(PROJECT_DIR)/flow
export WFQ_FUNC_SDC = $(PROJECT_DIR)/constraints/wfq_slice_func.sdc
export WFQ_SDC = $(PROJECT_DIR)/constraints/wfq_slice_flow.sdc

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(WFQ_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                        $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# per-stage setup and timing corners
export LAYER_PARASITICS_FILE = $(WFQ_FLOW)/setup.tcl
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNERS = WC BC
# Sign-off's hold slack came out up to 12 ps below the flow's at a flop
# (run 13), so the flow repairs hold to 15 ps. The specification derives it.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# stage settings, each hashed by make for its own stage
include $(WFQ_FLOW)/synth.mk
include $(WFQ_FLOW)/floorplan.mk
include $(WFQ_FLOW)/place.mk
include $(WFQ_FLOW)/cts.mk
include $(WFQ_FLOW)/route.mk
