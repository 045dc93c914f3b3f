# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with the INT16 outlier weights computed on side
lanes, built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB
global buffer in eight banks, the crossbar, the reduction and requantization,
the fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes and
filter, correction and list SRAMs) four times.

![npu_tile routed, with the four pe_cluster partitions along the north edge (run t21)](runs/img/npu_tile_final.png)

**Release 1.4 is not signed off, and its tile is not laid out.** Its RTL
mends two design bugs and carries ECO reg_reset_load's command rule in
`rtl/`:

* A W1C of a done bit at the edge at which the core sets it again keeps the
  new event (`LAYER_DONE`, `LOAD_DONE`, `DRAIN_DONE`).
* Each outlier lane makes two MACs a cycle, so a full list of 64 entries
  keeps up with the array and the reference layer meets its 10,842 cycles
  however its 10% of outliers fall (9,610 and 9,634 cycles for the two
  skewed cases in the `outliers` run). The two lanes of a partition share
  one activation window, which keeps the partition at 17,505 um2, inside its
  17,700 um2.
* After a register reset during a load into a partition, `LAYER_START` is
  refused with SLVERR until the load ends.

The new testbench cases fail on release 1.3's RTL (run n1,
`runs/release_1_4_red.rst`) and pass on the new RTL. The partition is laid
out and signed off: run b10 (commit `aa763b8`) gives SIGNOFF PASS with 28
checks, and its scan flush, floorplan and four-state checks pass. The tile's
run t23 on b10's views, with the VDD and VSS bumps on one 50 um array, routed
clean but its `eco` stage left 1,737 routing violations and -9.4 ps of setup
in its own estimate, so the tile has no final layout, sign-off or views, no
release run was made, and the final-netlist simulation of the tile is not
done (`runs/release_1_4.rst`). The last signed-off tile is release 1.2's
(commit `880ad6b`, tag `v1.2`, runs b8 and t21), which has neither fix.
The hand-off views now hold only the SDC of each sign-off mode.

ECO reg_reset_load's patches and layout scripts stay in `eco/`, outside the
build and CI. They run at tag `v1.3` (commit `99457ca`), on release 1.2's
tile (commit `880ad6b`, tag `v1.2`). Each figure below names the run that
made it (see `runs/`). CI (`make -j 3 ci`) runs on every landing.

The RTL is frozen at commit `7ca2861`. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the
specification (section RTL freeze) lists each one since, the latest being
release 1.4's (commits `5c588b4` and `aa763b8`).

The partition's figures below come from run b10 (release 1.4) and the tile's
from release 1.2's release run at commit `4e793c8` (runs b8 and t21, which
run r13a repeats), unless the run column names another run. The tile's
figures therefore describe release 1.2's tile, not release 1.4's.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | 61.27 (seed 1), 61.43 (seed 2); skewed outliers 61.38 (84 in one partition) and 61.22 (64 entries in each lane of one partition), at most 10,842 cycles each | bench `workload` and `outliers` on commit `aa763b8` (RTL) and b10's sign-off | met |
| setup and hold, pe_cluster, both modes, SS/TT/FF, extracted | no negative slack | setup +0.024 ns (func SS), hold +0.009 ns (FF) | b10, `signoff run` | met |
| partition hold at FF against the flat loss (6 ps in the specification) | 6.0 ps as one figure | +8.7 ps | b10, `signoff run` | met in the partition; flat timing not run |
| setup and hold, npu_tile, both modes, SS/TT/FF, extracted | no negative slack | setup +0.008 ns (func SS, outputs included), hold +0.015 ns (FF) | t21, `signoff run` | met |
| flat timing across both levels | no negative slack | setup +0.008 ns (func SS), hold +0.002 ns (SS and FF, both modes) | b8 with t21, `scripts/flat_timing.py` | met |
| placed WNS at SS, pe_cluster | -0.047 ns or better | +0.006 ns (flow, after placement repair) | b10, `3_5_place_dp` log | met |
| placed WNS at SS, npu_tile | -0.047 ns or better | -0.010 ns with the flow's SDC and in mode func | placement of t11, which t15 and t18 to t21 keep; `flow/report.tcl` on `3_place`, 2026-12-24 | met |
| partition utilization (after placement) | 56% | 56% placed (58.93% in the final layout) | b10, flow and `scripts/check_floorplan.py` | met |
| partition outline and die | 1.2:1, 17,700 um2 or less | 1.196:1 (144.72 x 120.96 um), 17,505 um2 (run b9 with a window in each lane: 18,323) | b10, `signoff run` | met |
| channels between partitions | 12 um or less | 4.32 um | t21, `scripts/measure.py` | met |
| SLVT share, each level | 32% or less | 0% (LVT and RVT only) | b5, t11 | met |
| static IR drop at 1.25 x peak, pe_cluster | 0.5% | 0.33% (worst rail) | b10 | met |
| static IR drop at 1.25 x peak, npu_tile | 1.9% | not measured on the 50 um array (release 1.2's bumps, 35.4 um apart: 0.99% VDD, 1.37% VSS in t21); a comparison model gives about 1.7% on VSS (estimate) | model only | not measured |
| slew, capacitance, fanout | Liberty and SDC limits | pe_cluster none over (worst 239 ps); npu_tile none over (worst 273 ps) | b8; t21 | met |
| port-register skew and clock slew, npu_tile | 46.85 ps, 60 ps at TT | 33.7 ps, 32.6 ps (release 1.1: 30.2 ps, 26.3 ps) | t21, `signoff run` | met |
| tile `core_clk` register insertion at SS (specification, Clock tree) | 650 ps or less | 504.0 ps (release 1.1: 539.4 ps) | t21, `scripts/measure.py` | met |
| partition flops against the tile's registers at SS | within 15 ps | +0.6 ps (release 1.1: +0.9 ps) | t21, `scripts/measure.py` | met |
| `cfg_clk` against `core_clk` registers at SS | within 20 ps | -4.3 ps (release 1.1: -0.4 ps) | t21, `scripts/measure.py` | met |
| new cases of release 1.4 (W1C at the setting edge, skewed outliers, register reset in a filter load) | fail on release 1.3's RTL, pass on the new RTL, its synthesis and the final netlists | fail on release 1.3's RTL (n1); pass on the RTL and in the partition's gate simulation (b10 sign-off); the tile's netlists not simulated (no t23 layout) | n1, b10 | partly met |
| DRC, LVS, pe_cluster | clean | pass (sampled windows) | b10 | met |
| DRC, LVS, npu_tile | clean | pass (sampled windows) | t21 | met |
| equivalence and RTL proof, both levels | pass | pass | b8, t21 | met |
| scan chains | every chain shifts | 4 of 4 partition chains and 8 of 8 tile chains pass on the final netlists | b8, t21, `scripts/scan_shift.py` | met |
| bank read reach | 240 um (derived, DR-15) | 154.1 um | t11, `scripts/check_floorplan.py` | met |
| cells, pe_cluster (estimate 26,000, `COLS` = 4) | 78,000 synthesized (1.5 x 52,000) | 57,886 synthesized | b10 | within bound, far above the estimate |
| cells, npu_tile own (estimate 15,000) | 45,000 synthesized (1.5 x 30,000) | 30,150 synthesized | t11 | within bound, above the estimate |
| mutants | 85% all, 70% control | tile 93% (28 of 30), 90% (18 of 20); partition 90%, 90% | tile: RTL of `94f1379`, `signoff run --only mutants`; partition: b10 | met |
| coverage | 90% lines and branches | 100% lines, 100% branches (partition) | b10, `signoff run` | met |
| power at the peak workload, pe_cluster | | 35.76 mW, leakage 0.563 mW (typical corner; release 1.2: 38.69 mW) | b10 | reported |
| power at the peak workload, npu_tile | | 193.2 mW (typical corner, each partition at its own 38.69 mW; release 1.1: 194.9 mW) | t21 | reported |

Figures that involve an SRAM path rest on the SRAMs' typical-only timing
views with a 10% derate, so they are estimates. The top's figures rest on the
partition's views, so they are estimates too.

Open, plainly:

* The clock tree stage aims with run t18's rises (registers +60 ps,
  partitions -25 ps, `cfg_clk` 16 ps ahead on the global route). In run t21
  the `eco` stage found the partitions' flops +9.7 ps and `cfg_clk` -2.8 ps
  from the tile's registers and trimmed them by resizing three delay
  buffers, with no delay buffer at the partition pins. The aims still rest
  on one earlier run's rises, not on a model of the route.
* The global router's estimate does not read the spines' designed guides (a
  probe of run t18's global route database read no wire capacitance on the
  spine nets), so timing between the global route and the `eco` stage sees
  the router's own route of the trunk, and the partitions are not levelled
  on the global route. The guides carry no via pairs of the kind that the
  global router writes; the detailed router does not need them.
* The taps' 3 um nets up to the partitions' M5 pins and the `eco` stage's
  delay buffers there are routed by the router, not designed.
* The `eco` stage's detailed route writes every net of the tile back, not
  only the rerouted ones (their wire data differs by a few nm a net), so the
  stage's result rests on sign-off's routing, DRC and LVS checks of the
  finished database, which pass in runs t14, t15, t18, t19 and t21.
* Release 1.4's tile is not laid out. Run t23's `eco` stage (clock
  levelling, slew buffers and timing repair on the routed tile, 126 cells
  added) stopped at `DRT-1231`, and after its retry the router stayed at
  1,737 violations for 64 iterations, shorts and end-of-line keep-outs on
  M2 along the south edge between x = 250 and 350 um; the stage's setup
  estimate was -9.4 ps. A second attempt rerouted the 1,034 nets that the
  markers name, twice, and the count stayed at 1,737, so the markers stand
  against shapes that no route changes, most likely the pins of the stage's
  new cells. Their shapes were not examined, and no third attempt was made. Sign-off, views, scan flush, flat timing, the tile's gate
  simulation of the new cases and the measurements of the tile are
  therefore not run for release 1.4, and no release run was made.
* The tile's static drop on the 50 um bump array is not measured by
  sign-off. A comparison model of the old and new grids, scaled to run t21,
  gives about 1.7% on VSS and 1.3 to 1.6% on VDD against 1.9% (estimate).
* The four-state check elaborates `lane_window` and `outlier_lane` with
  Yosys before Icarus reads them, because Icarus 13 rejects variable indices
  into their packed activation window (Verification, section Four-state
  check).
* Sign-off's mutation check lists four surviving mutants at the tile and
  five at the partition. Seven change nothing that the specification
  defines. One only adds cycles to a layer, which no run checks, and one
  (`column_fold` line 164) holds the partition's `sts_busy` high, which no
  tile port shows, so no tile testbench can see it (Verification, section
  Surviving mutants).
* CI (`.ci/run` with an empty `HOME`) passed at commit `baed028` in 12
  minutes. The later commits change only the tile's `eco` stage script,
  which CI does not run.
* A 3x3 layer must have exactly 16 input channels (DR-14). Deeper layers
  need partial sums kept across channel groups and double-buffered windows,
  which are not built.
* The partition's hold at FF is +8.7 ps in run b10, above the 6.0 ps flat
  loss that the specification allows for (Sizes and margins). Flat timing
  with the new tile is not run, so the loss itself is not measured again
  (release 1.2: hold +3.4 ps in b8, flat +0.002 ns).
* The hold repair's `RSZ-0032` line counts only its last pass: in run
  t20's global route (which run t21 keeps) it says 93 where the database holds 238 of that
  stage's hold buffers. `scripts/hold_cells.py` counts the database.

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/` wrappers, `cluster/` the partition, `tile/` the top) |
| `sim/` | behavioural models of the SRAM macros and of the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the four-state and scan-shift testbenches, the correction port check that `make bench` binds into every partition |
| `eco/` | ECO reg_reset_load of release 1.3: its patches and the scripts that derive, place, route and splice the layout patch on release 1.2's routed tile. They are outside the build and CI, and run at tag `v1.3` (commit `99457ca`) with `make eco-layout`, `make eco-bench` and `make eco-bench-fails` |
| `constraints/` | SDC by level and mode |
| `flow/` | the implementation flow (OpenROAD flow scripts with the project's own Tcl) |
| `scripts/` | the project's own checks: floorplan targets, four-state check, scan shift, flat timing, measurements, bump sources |
| `designs/`, `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, units, constraints, verification and design review |
| `runs/` | the table of runs, their records and the layout pictures |

## Use

You need the installed `signoff` command (the project's sign-off tool),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3 with
NumPy.

    make -j 3 ci     # the test command: what CI runs
    make bench       # every testbench run on the RTL
    make xcheck      # four-state check of the tile in Icarus
    make cases       # regenerate tests/cases from the model
    make place-pe_cluster report-pe_cluster check-floorplan-pe_cluster
    make views             # both levels to GDS, with LEF, Liberty by corner, netlist, SPEF and SDC by mode
    make signoff           # both levels (stale stages only), signoff at each, and the own checks below

`make signoff` builds the partition to its views, then the tile, one flow
stage at a time, and runs `signoff run` at both levels,
`scripts/scan_shift.py` and `scripts/check_floorplan.py` at each level,
`scripts/xcheck.py`, `scripts/flat_timing.py` and `scripts/measure.py`. The
partition's checks run beside the tile's flow, the tile's after it, and flat
timing and the measurements last. Each check writes its exit code and log to
`build/signoff-steps`, every check runs even when another fails, and the
recipe ends with status 1 if any did, so `make` reports the failed recipe
and itself exits with status 2; with every check passed it exits 0.
`make signoff SIGNOFF_FLAGS=--release` runs both sign-offs with the
release bars. A flow stage is redone only when the content of its inputs changed
(`flow/stage.py`), so from an empty `build/` the target rebuilds both
levels.

`make -j 3 ci` compares the locked limits, runs `signoff` (design, bench,
coverage, mutants) at both levels, runs the partition's flow through global
placement with its placement checks, runs `signoff --early` on the placed
partition and the synthesized top, and holds the placed partition to its
floorplan and scan targets. `build/` holds every product; it may be a link
to a cache folder.
