# Verification and sign-off targets

JOBS ?= 6
LEVELS = pe_cluster npu_tile
BENCH_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv)) \
                $(sort $(wildcard rtl/tile/*.sv)) $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v) \
                $(wildcard tb/*.sv)
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/npu_tile.json'))['bench']['plusargs']))")

# Regenerate the testbench cases from the model
.PHONY: cases
cases:
	$(PYTHON) model/npu_model.py
	$(PYTHON) model/gen_cases.py

# Build the testbench and run every run of it on the RTL
.PHONY: bench
bench: build/bench/obj/npu_tile_tb
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=build/bench/$$(echo $$run | tr ',+=' '_  ' | tr -d ' ').log; \
	  build/bench/obj/npu_tile_tb $$args +period_ns=0.937 > $$log 2>&1; \
	  if tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "bench: $$args passed"; \
	  else echo "bench: $$args FAILED, see $$log"; exit 1; fi; \
	done

build/bench/obj/npu_tile_tb: $(BENCH_SOURCES)
	@mkdir -p build/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module npu_tile_tb \
	  -j 4 --Mdir build/bench/obj -o npu_tile_tb $(BENCH_SOURCES) > build/bench/build.log 2>&1 \
	  || (tail -n 20 build/bench/build.log; exit 1)

# Compare the locked limits
.PHONY: lock
lock:
	signoff lock

# Sign-off checks of the sources at each level
.PHONY: signoff-function signoff-function-pe_cluster signoff-function-npu_tile
signoff-function: signoff-function-pe_cluster signoff-function-npu_tile

signoff-function-pe_cluster signoff-function-npu_tile: signoff-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff-ci/$*.function

# Constraints and taps of each level before routing
.PHONY: signoff-early
signoff-early: ci-flow
	$(MAKE) synth-npu_tile
	signoff run signoff/pe_cluster.toml -j $(JOBS) --out build/signoff-ci/pe_cluster.early \
	  --early build/pe_cluster/results/asap7/pe_cluster/base/3_3_place_gp.odb
	signoff run signoff/npu_tile.toml -j $(JOBS) --out build/signoff-ci/npu_tile.early \
	  --early build/npu_tile/results/asap7/npu_tile/base/1_2_yosys.v

# What CI runs on every landing
.PHONY: ci
ci: lock signoff-function ci-flow signoff-early
	$(PYTHON) scripts/check_floorplan.py pe_cluster

# Four-state check of the tile outputs in Icarus
.PHONY: xcheck
xcheck:
	$(PYTHON) scripts/xcheck.py

# =============================================================================
# Full sign-off
# =============================================================================
#
# Rebuilds both levels to GDS and their views, runs the sign-off command at each level,
# then the project's own checks. Every step runs even when an earlier one fails, and the
# target fails at the end if any did.

PE_RESULTS = build/pe_cluster/results/asap7/pe_cluster/base
PE_REPORTS = build/pe_cluster/reports/asap7/pe_cluster/base
TILE_RESULTS = build/npu_tile/results/asap7/npu_tile/base
TILE_REPORTS = build/npu_tile/reports/asap7/npu_tile/base
SIGNOFF_STEPS = \
  "signoff run signoff/pe_cluster.toml -j $(JOBS)" \
  "signoff run signoff/npu_tile.toml -j $(JOBS)" \
  "$(PYTHON) scripts/scan_shift.py --netlist $(PE_RESULTS)/6_final.v --chains $(PE_REPORTS)/scan_chains.txt --work build/scan/pe_cluster" \
  "$(PYTHON) scripts/scan_shift.py --netlist $(TILE_RESULTS)/6_final.v --chains $(TILE_REPORTS)/scan_chains.txt --block $(PE_RESULTS)/6_final.v $(PE_REPORTS)/scan_chains.txt --work build/scan/npu_tile" \
  "$(PYTHON) scripts/xcheck.py" \
  "$(PYTHON) scripts/flat_timing.py" \
  "$(PYTHON) scripts/measure.py" \
  "$(PYTHON) scripts/check_floorplan.py pe_cluster" \
  "$(PYTHON) scripts/check_floorplan.py npu_tile"

.PHONY: signoff
signoff: views-pe_cluster views-npu_tile
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  sh -c "$$step" || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "signoff: every step passed"
