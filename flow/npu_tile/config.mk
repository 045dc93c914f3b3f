# Top setup

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = npu_tile
export DESIGN_NICKNAME = npu_tile

# Sources, with the partition as a hard macro from its abstract
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/npu_tile.sdc
export LEVEL_SDC = $(SDC_FILE)
PARTITION_RESULTS = $(PROJECT_ROOT)/build/pe_cluster/results/asap7/pe_cluster/base
export ADDITIONAL_LEFS += $(PARTITION_RESULTS)/pe_cluster.lef
export ADDITIONAL_LIBS += $(PARTITION_RESULTS)/pe_cluster_slow.lib

# Outline from the partition row and the band
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/npu_tile/outline.tcl
export DIE_MARGIN = 1.08
export PARTITION_CHANNEL = 4.32
export BAND_STRIP = 20

# Floorplan and grid
export FOOTPRINT_TCL = $(FLOW_DIR)/npu_tile/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/npu_tile/pdn.tcl
export BANK_PIN_CHANNEL = 20

# Keep cells 5 um from the macros
# The rows end 5 um short of each bank, so that its column of 139 M4 pins escapes to M5 and M6
# clear of cell pins. The first tile routes failed there with cells 2 um from the pins.
export MACRO_ROWS_HALO_X = 5
export BAND_CENTRE_WIDTH = 58
export STRAP_PITCH = 10

# Routing layers
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55

# Partition views from the clock tree on
# The routed partition's own views replace the placed abstract's timing at both corners.
ifneq ($(filter cts global_route route eco finish views,$(FLOW_STAGE)),)
PARTITION_VIEWS = $(PROJECT_ROOT)/build/pe_cluster/views
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/pe_cluster_slow.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)/pe_cluster_fast.lib
export TYPICAL_LIB_FILES += $(PARTITION_VIEWS)/pe_cluster_typical.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/pe_cluster.gds

# Clock balancing around the tree
# Each bank's SRAM is the only load of its own clock gate, so it stays on the gate.
export PRE_CTS_TCL = $(FLOW_LIB)/cts_hold_srams.tcl
export CLOCK_TCL = $(FLOW_DIR)/npu_tile/clock.tcl
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/pe_cluster_slow.lib
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
endif
