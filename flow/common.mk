# Flow settings of both levels

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
export FLOW_LIB = $(FLOW_DIR)/lib

# Platform and library corner
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# SRAM macros
SRAM_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/connect.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/place_repair.tcl
export MIN_ROUTING_LAYER = M2
