# ECO targets
#
# ECO reg_reset_load patches release 1.2's routed tile. eco/reg_reset_load/stage.py copies the
# RTL and testbench with the ECO's patches applied, synthesizes the copy with the release's
# settings, derives the netlist edits, and places, routes and finishes them on the routed tile.
# Each stage is redone only when the content of its inputs changes.

ECO_STAGE = $(PYTHON) eco/reg_reset_load/stage.py
ECO_RESULTS = build/eco/reg_reset_load/flow/results/asap7/npu_tile/base
ECO_REPORTS = build/eco/reg_reset_load/flow/reports/asap7/npu_tile/base

.PHONY: eco-src eco-synth eco-derive eco-layout eco-views
eco-src:
	$(ECO_STAGE) src

eco-synth:
	$(ECO_STAGE) synth

eco-derive: abstract-pe_cluster
	$(ECO_STAGE) derive

# The patched tile, from release 1.2's routed tile
eco-layout: views-npu_tile
	$(ECO_STAGE) finish

eco-views: views-npu_tile
	$(ECO_STAGE) views

# Sign-off checks of the patched sources
.PHONY: signoff-function-npu_tile_eco
signoff-function-npu_tile_eco: eco-src
	signoff run signoff/npu_tile_eco.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff-ci/npu_tile_eco.function
