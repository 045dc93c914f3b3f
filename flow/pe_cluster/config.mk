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
export POST_PDN_TCL = $(FLOW_LIB)/pdn_vias.tcl
# M5 straps of each supply every 5 um
# Run b4 dropped 0.95% on VDD at row ends west of the lane list SRAMs, fed from one strap
# 9.5 um away because the next stops at the SRAM's halo. At 5 um no row end is farther than
# 5 um from a strap; the grid then takes 4.8% of M5's tracks instead of 2.4%.
export STRAP_PITCH = 5
export M6_STRAP_PITCH = 2.56
# A row end beside an SRAM whose nearest strap of a net stands farther than this gets a strap
# of that net just inside it (pdn.tcl). Regridding run b5's routed database so, sign-off's
# drop analysis gave 1.68 mV (0.24%) on VDD instead of 3.91 mV, and VSS stayed at 2.40 mV.
export ROW_END_REACH = 1.5
export SRAM_STRAP_PITCH = 1.92
export SRAM_STRAP_WIDTH = 0.216

# Routing layers
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Repair margins
# Run b3 left 70 pins over the 320 ps slew limit at SS after routing (PE operand inputs of
# row 0, worst 394 ps), so repair before and after the tree aims 20% below the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Global routing
# In run b3, M2 held 41.6% of the routed resources and M5 and M6 under 3%, and detailed
# routing spent 2 h 18 min mostly on M2. Larger M2 and M3 adjustments move wire up.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/grt_layers.tcl
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.2

# Scan order and hold repair from the tree on
# The chains are ordered again on the built tree, leaf by leaf from the latest clock arrival to the
# earliest, so that few scan hops need hold delay. Hold repair may use the kit's delay cells.
# Sign-off's hold at FF must cover the largest loss of a partition path in flat timing, 6.0 ps
# on the crossbar inputs of u_cluster0 in release 1.1 (run b7 in run t19); paths inside and scan
# hops lost at most 0.05 ps. Routing took 6.7 ps (run b7) and 7.6 ps (run b8b at a 10 ps margin)
# from the global route's slack, so the margin is 15 ps. The crossbar inputs get their 6.0 ps
# more in the flow's own SDC (hold_budgets.sdc).
ifneq ($(filter cts global_route route eco finish views,$(FLOW_STAGE)),)
export SCAN_ORDER_TCL = $(FLOW_LIB)/scan_order.tcl
export SCAN_ARRIVAL_BAND = 2
# HB3 and HB4 are left barred: in run b8b, repair took HB4 for every hold buffer,
# 40 ps at FF where a few ps were missing, and 300 ps at SS behind the tile's slow edge
# at a partition input (seq_tap[1] of u_cluster3, 650 ps of slew, in flat timing with run t19).
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 15
export HOLD_BUDGET_SDC = $(FLOW_DIR)/pe_cluster/hold_budgets.sdc
endif
