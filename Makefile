# Solsona-NPU

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: help
help:
	@echo "Flow targets, for LEVEL = pe_cluster or npu_tile:"
	@echo "  synth-LEVEL floorplan-LEVEL global-place-LEVEL place-LEVEL report-LEVEL check-floorplan-LEVEL"
	@echo "  cts-LEVEL global-route-LEVEL route-LEVEL finish-LEVEL"
	@echo "  views-LEVEL           GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode in build/LEVEL/views"
	@echo "  views                 the views of both levels, the partition first"
	@echo "  abstract-pe_cluster   partition LEF and slow-corner Liberty from its placed database"
	@echo "  ci-flow               partition through global placement, with the placement checks"
	@echo "  clean-flow-LEVEL      remove the level's build products"

# =============================================================================
# Implementation flow
# =============================================================================
#
# flow/stage.py keeps a hash of each stage's inputs in build/LEVEL/stamps and redoes
# a stage only when their content changes. Add flow variables for a trial run with
# FLOW_ARGS, for example FLOW_ARGS="--set PLACE_DENSITY=0.65".

# Each level runs at a fixed thread count, since detailed routing and repair give
# thread-dependent results: both at 12 (partition run b4, tile run t8).
THREADS_pe_cluster = 12
THREADS_npu_tile = 12
FLOW_SETTINGS = --set NUM_CORES=$(THREADS_$(1)) \
                --set 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
                $(FLOW_ARGS)
STAGE = $(PYTHON) flow/stage.py

define FLOW_LEVEL_TARGETS
.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) report-$(1) check-floorplan-$(1) clean-flow-$(1)
.PHONY: cts-$(1) global-route-$(1) route-$(1) finish-$(1) views-$(1)

synth-$(1): $(2)
	$$(STAGE) $(1) synth $$(call FLOW_SETTINGS,$(1))

floorplan-$(1): $(2)
	$$(STAGE) $(1) floorplan $$(call FLOW_SETTINGS,$(1))

global-place-$(1): $(2)
	$$(STAGE) $(1) global_place $$(call FLOW_SETTINGS,$(1))

place-$(1): $(2)
	$$(STAGE) $(1) place $$(call FLOW_SETTINGS,$(1))

report-$(1): place-$(1)
	$$(STAGE) $(1) run flow/report.tcl --set REPORT_STAGE=3_3_place_gp $$(call FLOW_SETTINGS,$(1))
	$$(STAGE) $(1) run flow/report.tcl --set REPORT_STAGE=3_place $$(call FLOW_SETTINGS,$(1))
	$$(PYTHON) flow/layout_image.py build/$(1)/results/asap7/$(1)/base/3_place.odb \
	  build/$(1)/reports/asap7/$(1)/base/placed.png

check-floorplan-$(1): place-$(1)
	$$(PYTHON) scripts/check_floorplan.py $(1)

cts-$(1): $(3)
	$$(STAGE) $(1) cts $$(call FLOW_SETTINGS,$(1))

global-route-$(1): $(3)
	$$(STAGE) $(1) global_route $$(call FLOW_SETTINGS,$(1))

route-$(1): $(3)
	$$(STAGE) $(1) route $$(call FLOW_SETTINGS,$(1))

finish-$(1): $(3)
	$$(STAGE) $(1) finish $$(call FLOW_SETTINGS,$(1))

views-$(1): $(3)
	$$(STAGE) $(1) views $$(call FLOW_SETTINGS,$(1))

clean-flow-$(1):
	rm -rf build/$(1)
endef

$(eval $(call FLOW_LEVEL_TARGETS,pe_cluster,))
$(eval $(call FLOW_LEVEL_TARGETS,npu_tile,abstract-pe_cluster,abstract-pe_cluster views-pe_cluster))

# Hand-off views of both levels
.PHONY: views
views: views-pe_cluster views-npu_tile

# Partition views for the top
.PHONY: abstract-pe_cluster
abstract-pe_cluster:
	$(STAGE) pe_cluster abstract $(call FLOW_SETTINGS,pe_cluster)

# Partition through global placement, failing on the placement checks
.PHONY: ci-flow
ci-flow:
	$(STAGE) pe_cluster global_place $(call FLOW_SETTINGS,pe_cluster)
	$(STAGE) pe_cluster run flow/checks.tcl $(call FLOW_SETTINGS,pe_cluster)

# =============================================================================
# Verification and sign-off
# =============================================================================

include mk/verify.mk
