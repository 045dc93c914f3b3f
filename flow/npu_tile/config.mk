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
export POST_PDN_TCL = $(FLOW_LIB)/pdn_vias.tcl
export BANK_PIN_CHANNEL = 20

# Keep cells 5 um from the macros
# The rows end 5 um short of each bank, so that its column of 139 M4 pins escapes to M5 and M6
# clear of cell pins. The first tile routes failed there with cells 2 um from the pins.
export MACRO_ROWS_HALO_X = 5
export BAND_CENTRE_WIDTH = 58
export STRAP_PITCH = 10
# Run t8 dropped 4.71% (VDD) and 5.69% (VSS) with two 1.6 um straps under each pad and no
# M8 or M9 between pads; the derivation in the specification sizes this mesh.
export M9_STRAPS_PER_PAD = 4
export M9_PAD_PITCH = 4
export M8_STRAP_PITCH = 10
export M7_STRAP_WIDTH = 1.2
export BANK_STRAP_PITCH = 1.92
export BANK_STRAP_WIDTH = 0.216
export BANK_STRAP_CLEARANCE = 3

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
export CLOCK_TCL = $(FLOW_DIR)/npu_tile/clock.tcl
export PARTITION_SLOW_LIB = $(PARTITION_VIEWS)/pe_cluster_slow.lib
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
endif

# Repair margins
# Run t8 left 120 pins over the 320 ps slew limit at SS after routing (crossbar outputs to the
# partitions, worst 439 ps), so repair before and after the tree aims 30% below the limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 10

# Hold margin from the tree on
# Run t8 missed hold by 10 ps at FF with a margin of 10 after routing.
ifneq ($(filter cts global_route route eco finish views,$(FLOW_STAGE)),)
export HOLD_SLACK_MARGIN = 20
endif
