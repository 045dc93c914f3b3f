# Partition setup

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = pe_cluster
export DESIGN_NICKNAME = pe_cluster

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/cluster/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/pe_cluster.sdc
export LEVEL_SDC = $(SDC_FILE)

# Outline
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pe_cluster/outline.tcl
export PLACED_UTILIZATION = 56
export OUTLINE_ASPECT = 1.2
export DIE_MARGIN = 1.08

# Placed cell and tap area over the scan netlist's cell area without buffers
# It came to 1.029 and 1.037 at detailed placement on two versions of the RTL.
export PLACED_AREA_RATIO = 1.035

# Floorplan and grid
export FOOTPRINT_TCL = $(FLOW_DIR)/pe_cluster/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pe_cluster/pdn.tcl
export STRAP_PITCH = 10

# Routing layers
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
