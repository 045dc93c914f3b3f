# Verification and sign-off targets

JOBS ?= 6
LEVELS = pe_cluster npu_tile
BENCH_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv)) \
                $(sort $(wildcard rtl/tile/*.sv)) $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v) \
                $(wildcard tb/*.sv)
BIND_SOURCES = tests/bind/correction_check.sv tests/bind/correction_bind.sv
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/npu_tile.json'))['bench']['plusargs']))")

# Regenerate the testbench cases from the model
.PHONY: cases
cases:
	$(PYTHON) model/npu_model.py
	$(PYTHON) model/gen_cases.py

# Build the testbench and run every run of it on the RTL
.PHONY: bench
bench: build/bench/obj/npu_tile_tb build/bind/obj/npu_tile_tb
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=build/bench/$$(echo $$run | tr ',+=' '_  ' | tr -d ' ').log; \
	  build/bench/obj/npu_tile_tb $$args +period_ns=0.937 > $$log 2>&1; \
	  if tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "bench: $$args passed"; \
	  else echo "bench: $$args FAILED, see $$log"; exit 1; fi; \
	done
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=build/bind/$$(echo $$run | tr ',+=' '_  ' | tr -d ' ').log; \
	  build/bind/obj/npu_tile_tb $$args +period_ns=0.937 > $$log 2>&1; \
	  checked=$$(grep -c -E '^correction check .*: [1-9][0-9]* reads checked, 0 misses$$' $$log); \
	  if grep -q '^BENCH PASS' $$log && ! grep -q '%Error' $$log && [ "$$checked" = 4 ]; then \
	    counts=$$(sed -n 's/^correction check .*: \([0-9]*\) reads checked.*/\1/p' $$log | paste -s -d ' '); \
	    echo "bench bind: $$args passed, reads checked in the four partitions: $$counts"; \
	  else echo "bench bind: $$args FAILED, see $$log"; exit 1; fi; \
	done

build/bench/obj/npu_tile_tb: $(BENCH_SOURCES)
	@mkdir -p build/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module npu_tile_tb \
	  -j 4 --Mdir build/bench/obj -o npu_tile_tb $(BENCH_SOURCES) > build/bench/build.log 2>&1 \
	  || (tail -n 20 build/bench/build.log; exit 1)

# The same testbench with the correction port check bound into every partition
build/bind/obj/npu_tile_tb: $(BENCH_SOURCES) $(BIND_SOURCES)
	@mkdir -p build/bind
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module npu_tile_tb \
	  -j 4 --Mdir build/bind/obj -o npu_tile_tb $(BENCH_SOURCES) $(BIND_SOURCES) > build/bind/build.log 2>&1 \
	  || (tail -n 20 build/bind/build.log; exit 1)

# Show that the correction port check catches a corrupted correction
# The run passes only when the check's own error is the first failure in the log.
.PHONY: bench-bind-fault
bench-bind-fault: $(BENCH_SOURCES) $(BIND_SOURCES) tests/cases/correction_check_fault.patch
	@rm -rf build/bind/fault
	@mkdir -p build/bind/fault
	cp -r rtl build/bind/fault/rtl
	patch -p1 -d build/bind/fault < tests/cases/correction_check_fault.patch
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module npu_tile_tb \
	  -j 4 --Mdir build/bind/fault/obj -o npu_tile_tb $(subst rtl/,build/bind/fault/rtl/,$(BENCH_SOURCES)) \
	  $(BIND_SOURCES) > build/bind/fault/build.log 2>&1 || (tail -n 20 build/bind/fault/build.log; exit 1)
	@log=build/bind/fault/test_outliers.log; \
	build/bind/fault/obj/npu_tile_tb +test=outliers +period_ns=0.937 > $$log 2>&1; \
	first=$$(grep -m 1 -E '%Error|BENCH (PASS|FAIL)' $$log); \
	case "$$first" in \
	  *"Assertion failed in npu_tile_tb.dut.u_cluster"*"correction check: fold took"*) \
	    echo "bench-bind-fault: caught: $$first";; \
	  *) echo "bench-bind-fault: the correction check did not report the fault first, see $$log"; \
	     echo "bench-bind-fault: first failure: $${first:-none}"; exit 1;; \
	esac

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
# Rebuilds both levels to GDS and their views, runs the sign-off command at each level, then
# the project's own checks. The flow's stages run one at a time, since two runs of
# flow/stage.py on one level would share its build folder. The partition's sign-off, scan
# flush and floorplan check and the four-state check run beside the tile's flow, and flat
# timing and the measurements, which read both sign-offs' parasitics, run last.
# Every check runs even when an earlier one fails; each writes its exit code and log to
# build/signoff-steps, and the target fails at the end if any check did or left no code.
# SIGNOFF_FLAGS passes flags to both sign-off runs, for example --release.

SIGNOFF_FLAGS ?=
# The partition's sign-off shares the machine with the tile's flow (12 threads) when that runs; the tile's has it alone
SIGNOFF_JOBS_pe_cluster ?= 6
SIGNOFF_JOBS_npu_tile ?= 10
PE_RESULTS = build/pe_cluster/results/asap7/pe_cluster/base
PE_REPORTS = build/pe_cluster/reports/asap7/pe_cluster/base
TILE_RESULTS = build/npu_tile/results/asap7/npu_tile/base
TILE_REPORTS = build/npu_tile/reports/asap7/npu_tile/base
STEP_DIR = build/signoff-steps

SIGNOFF_CMD_signoff-pe_cluster = signoff run signoff/pe_cluster.toml -j $(SIGNOFF_JOBS_pe_cluster) $(SIGNOFF_FLAGS)
SIGNOFF_CMD_signoff-npu_tile = signoff run signoff/npu_tile.toml -j $(SIGNOFF_JOBS_npu_tile) $(SIGNOFF_FLAGS)
SIGNOFF_CMD_scan-pe_cluster = $(PYTHON) scripts/scan_shift.py --netlist $(PE_RESULTS)/6_final.v \
  --chains $(PE_REPORTS)/scan_chains.txt --work build/scan/pe_cluster
SIGNOFF_CMD_scan-npu_tile = $(PYTHON) scripts/scan_shift.py --netlist $(TILE_RESULTS)/6_final.v \
  --chains $(TILE_REPORTS)/scan_chains.txt --block $(PE_RESULTS)/6_final.v $(PE_REPORTS)/scan_chains.txt \
  --work build/scan/npu_tile
SIGNOFF_CMD_xcheck = $(PYTHON) scripts/xcheck.py
SIGNOFF_CMD_flat-timing = $(PYTHON) scripts/flat_timing.py
SIGNOFF_CMD_measure = $(PYTHON) scripts/measure.py
SIGNOFF_CMD_floorplan-pe_cluster = $(PYTHON) scripts/check_floorplan.py pe_cluster
SIGNOFF_CMD_floorplan-npu_tile = $(PYTHON) scripts/check_floorplan.py npu_tile

SIGNOFF_PHASE1 = signoff-pe_cluster scan-pe_cluster floorplan-pe_cluster xcheck
SIGNOFF_PHASE2 = signoff-npu_tile scan-npu_tile floorplan-npu_tile
SIGNOFF_PHASE3 = flat-timing measure
SIGNOFF_CHECKS = $(SIGNOFF_PHASE1) $(SIGNOFF_PHASE2) $(SIGNOFF_PHASE3)

# One check: its output goes to the terminal and to its log, its exit code to its .rc file
.PHONY: $(addprefix signoff-step-,$(SIGNOFF_CHECKS))
$(addprefix signoff-step-,$(SIGNOFF_CHECKS)): signoff-step-%:
	@mkdir -p $(STEP_DIR); rm -f $(STEP_DIR)/$*.rc; echo "signoff: $*: $(SIGNOFF_CMD_$*)"; \
	{ $(SIGNOFF_CMD_$*); echo $$? > $(STEP_DIR)/$*.rc; } 2>&1 | tee $(STEP_DIR)/$*.log

# The tile's flow alone, once the partition's views are built
.PHONY: signoff-flow-npu_tile
signoff-flow-npu_tile:
	$(STAGE) npu_tile views $(call FLOW_SETTINGS,npu_tile)

.PHONY: signoff
signoff:
	@rm -rf $(STEP_DIR)
	$(MAKE) abstract-pe_cluster
	$(MAKE) views-pe_cluster
	$(MAKE) -k -j 5 signoff-flow-npu_tile $(addprefix signoff-step-,$(SIGNOFF_PHASE1))
	$(MAKE) -k -j 3 $(addprefix signoff-step-,$(SIGNOFF_PHASE2))
	$(MAKE) -k -j 2 $(addprefix signoff-step-,$(SIGNOFF_PHASE3))
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  rc=$$(cat $(STEP_DIR)/$$check.rc 2>/dev/null || echo none); \
	  echo "signoff: $$check: exit code $$rc"; \
	  [ "$$rc" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed checks:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"
