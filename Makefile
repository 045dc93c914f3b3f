# Solsona-NPU

PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: help
help:
	@echo "Flow targets, for LEVEL = pe_cluster or npu_tile:"
	@echo "  synth-LEVEL floorplan-LEVEL global-place-LEVEL place-LEVEL report-LEVEL check-floorplan-LEVEL"
	@echo "  cts-LEVEL global-route-LEVEL route-LEVEL finish-LEVEL"
	@echo "  views-LEVEL           GDS, LEF, Liberty by corner, netlist, SPEF and SDC in build/LEVEL/views"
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

FLOW_SETTINGS = --set NUM_CORES=6 \
                --set 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
                $(FLOW_ARGS)
STAGE = $(PYTHON) flow/stage.py

define FLOW_LEVEL_TARGETS
.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) report-$(1) check-floorplan-$(1) clean-flow-$(1)
.PHONY: cts-$(1) global-route-$(1) route-$(1) finish-$(1) views-$(1)

synth-$(1): $(2)
	$$(STAGE) $(1) synth $$(FLOW_SETTINGS)

floorplan-$(1): $(2)
	$$(STAGE) $(1) floorplan $$(FLOW_SETTINGS)

global-place-$(1): $(2)
	$$(STAGE) $(1) global_place $$(FLOW_SETTINGS)

place-$(1): $(2)
	$$(STAGE) $(1) place $$(FLOW_SETTINGS)

report-$(1): place-$(1)
	$$(STAGE) $(1) run flow/report.tcl --set REPORT_STAGE=3_3_place_gp $$(FLOW_SETTINGS)
	$$(STAGE) $(1) run flow/report.tcl --set REPORT_STAGE=3_place $$(FLOW_SETTINGS)
	$$(PYTHON) flow/layout_image.py build/$(1)/results/asap7/$(1)/base/3_place.odb \
	  build/$(1)/reports/asap7/$(1)/base/placed.png

check-floorplan-$(1): place-$(1)
	$$(PYTHON) scripts/check_floorplan.py $(1)

cts-$(1): $(3)
	$$(STAGE) $(1) cts $$(FLOW_SETTINGS)

global-route-$(1): $(3)
	$$(STAGE) $(1) global_route $$(FLOW_SETTINGS)

route-$(1): $(3)
	$$(STAGE) $(1) route $$(FLOW_SETTINGS)

finish-$(1): $(3)
	$$(STAGE) $(1) finish $$(FLOW_SETTINGS)

views-$(1): $(3)
	$$(STAGE) $(1) views $$(FLOW_SETTINGS)

clean-flow-$(1):
	rm -rf build/$(1)
endef

$(eval $(call FLOW_LEVEL_TARGETS,pe_cluster,))
$(eval $(call FLOW_LEVEL_TARGETS,npu_tile,abstract-pe_cluster,abstract-pe_cluster views-pe_cluster))

# Partition views for the top
.PHONY: abstract-pe_cluster
abstract-pe_cluster:
	$(STAGE) pe_cluster abstract $(FLOW_SETTINGS)

# Partition through global placement, failing on the placement checks
.PHONY: ci-flow
ci-flow:
	$(STAGE) pe_cluster global_place $(FLOW_SETTINGS)
	$(STAGE) pe_cluster run flow/checks.tcl $(FLOW_SETTINGS)

# =============================================================================
# Verification and sign-off
# =============================================================================

include mk/verify.mk
