# Testbench of ECO reg_reset_load

PYTHON ?= python3
ECO_BENCH_PATCHES = eco/reg_reset_load
ECO_BENCH_DIR = build/eco/reg_reset_load/bench
ECO_BENCH_BAD_PATCH = tests/cases/eco_test_patch_changes_line.patch
ECO_BENCH_FAIL_LINE = BENCH FAIL LAYER_START after the register reset in a filter load got response
ECO_BENCH_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module npu_tile_tb -j 4
ECO_BENCH_FROZEN_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/cluster/*.sv)) \
                     $(sort $(wildcard rtl/tile/*.sv)) $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v)
ECO_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/npu_tile.json'))['bench']['plusargs']))")

# Check the test patch, and that the check refuses a changed line
.PHONY: eco-test-patch-check
eco-test-patch-check:
	@mkdir -p $(ECO_BENCH_DIR)
	$(PYTHON) $(ECO_BENCH_PATCHES)/check_test_patch.py $(ECO_BENCH_PATCHES)/test.patch
	@echo "eco-test-patch-check: $(ECO_BENCH_BAD_PATCH) must be refused"; \
	$(PYTHON) $(ECO_BENCH_PATCHES)/check_test_patch.py $(ECO_BENCH_BAD_PATCH) > $(ECO_BENCH_DIR)/bad_patch.log 2>&1; rc=$$?; \
	cat $(ECO_BENCH_DIR)/bad_patch.log; \
	if [ $$rc -eq 1 ] && grep -q '^check_test_patch: FAIL hunk .* removes or changes line' $(ECO_BENCH_DIR)/bad_patch.log; then \
	  echo "eco-test-patch-check: changed line refused, as expected"; \
	else echo "eco-test-patch-check: $(ECO_BENCH_BAD_PATCH) was not refused for its changed line (exit $$rc)"; exit 1; fi

# Patch a copy of the locked testbench
$(ECO_BENCH_DIR)/tb/npu_tile_tb.sv: tb/npu_tile_tb.sv $(ECO_BENCH_PATCHES)/test.patch
	rm -rf $(ECO_BENCH_DIR)/tb
	mkdir -p $(ECO_BENCH_DIR)/tb
	cp tb/npu_tile_tb.sv $(ECO_BENCH_DIR)/tb/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BENCH_DIR) < $(ECO_BENCH_PATCHES)/test.patch

# Patch a copy of the RTL
$(ECO_BENCH_DIR)/src/patched: $(sort $(wildcard rtl/*/*.sv)) $(ECO_BENCH_PATCHES)/rtl.patch
	rm -rf $(ECO_BENCH_DIR)/src
	mkdir -p $(ECO_BENCH_DIR)/src
	cp -r rtl $(ECO_BENCH_DIR)/src/rtl
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_BENCH_DIR)/src < $(ECO_BENCH_PATCHES)/rtl.patch
	touch $@

# Build the patched testbench on release 1.2's RTL
$(ECO_BENCH_DIR)/frozen/obj/npu_tile_tb: $(ECO_BENCH_FROZEN_SOURCES) $(ECO_BENCH_DIR)/tb/npu_tile_tb.sv
	@mkdir -p $(ECO_BENCH_DIR)/frozen
	$(ECO_BENCH_VERILATOR) --Mdir $(ECO_BENCH_DIR)/frozen/obj -o npu_tile_tb $(ECO_BENCH_FROZEN_SOURCES) $(ECO_BENCH_DIR)/tb/npu_tile_tb.sv \
	  > $(ECO_BENCH_DIR)/frozen/build.log 2>&1 || (tail -n 20 $(ECO_BENCH_DIR)/frozen/build.log; exit 1)

# Build the patched testbench on the patched RTL
# The file list is taken in the recipe, because the copy exists only once its rule has run.
$(ECO_BENCH_DIR)/eco/obj/npu_tile_tb: $(ECO_BENCH_DIR)/src/patched $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v) \
                                  $(ECO_BENCH_DIR)/tb/npu_tile_tb.sv
	@mkdir -p $(ECO_BENCH_DIR)/eco
	sources="$$(ls $(ECO_BENCH_DIR)/src/rtl/common/*.sv | sort) $$(ls $(ECO_BENCH_DIR)/src/rtl/cluster/*.sv | sort) \
	  $$(ls $(ECO_BENCH_DIR)/src/rtl/tile/*.sv | sort) $(wildcard sim/models/*.v) $(wildcard sim/cells/*.v)"; \
	$(ECO_BENCH_VERILATOR) --Mdir $(ECO_BENCH_DIR)/eco/obj -o npu_tile_tb $$sources $(ECO_BENCH_DIR)/tb/npu_tile_tb.sv \
	  > $(ECO_BENCH_DIR)/eco/build.log 2>&1 || (tail -n 20 $(ECO_BENCH_DIR)/eco/build.log; exit 1)

# Expect the cfg_reset run to fail at the new check on release 1.2's RTL
.PHONY: eco-bench-fails
eco-bench-fails: $(ECO_BENCH_DIR)/frozen/obj/npu_tile_tb
	@log=$(ECO_BENCH_DIR)/frozen/cfg_reset.log; \
	$(ECO_BENCH_DIR)/frozen/obj/npu_tile_tb +test=cfg_reset +period_ns=0.937 > $$log 2>&1; \
	line=$$(grep -m 1 '^BENCH ' $$log); \
	echo "eco-bench-fails: +test=cfg_reset on release 1.2's RTL: $${line:-no BENCH line}"; \
	case "$$line" in \
	  "$(ECO_BENCH_FAIL_LINE)"*) echo "eco-bench-fails: failed at the new check, as expected";; \
	  *) echo "eco-bench-fails: expected '$(ECO_BENCH_FAIL_LINE) ...', see $$log"; exit 1;; \
	esac

# Run every bench run on the patched RTL
.PHONY: eco-bench
eco-bench: $(ECO_BENCH_DIR)/eco/obj/npu_tile_tb
	@for run in $(ECO_BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(ECO_BENCH_DIR)/eco/$$(echo $$run | tr ',+=' '_  ' | tr -d ' ').log; \
	  $(ECO_BENCH_DIR)/eco/obj/npu_tile_tb $$args +period_ns=0.937 > $$log 2>&1; \
	  if tail -n 5 $$log | grep -q '^BENCH PASS'; then echo "eco-bench: $$args passed"; \
	  else echo "eco-bench: $$args FAILED, see $$log"; exit 1; fi; \
	done
