# Flow settings of both levels

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
export FLOW_LIB = $(FLOW_DIR)/lib

# Platform and library corner
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# SRAM macros
export SRAM_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan.tcl
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/place_repair.tcl
export MIN_ROUTING_LAYER = M2

# Clock tree onward
# stage.py names the stage in FLOW_STAGE. Placement keeps the single slow corner that it was sized with.
ifneq ($(filter cts global_route route eco finish views,$(FLOW_STAGE)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Repair setup on the worst 5% of the failing endpoints
# After the tree, some 2,600 scan enable endpoints miss by up to 70 ps, and working through
# every one of them took over ten minutes without moving the worst slack.
export TNS_END_PERCENT = 5
export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_LIB)/cts_hold_srams.tcl
export POST_CTS_TCL = $(FLOW_LIB)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_LIB)/final_post.tcl
endif
