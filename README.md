# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with the INT16 outlier weights computed on side
lanes, built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB
global buffer in eight banks, the crossbar, the reduction and requantization,
the fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes and
filter, correction and list SRAMs) four times.

![npu_tile routed, with the four pe_cluster partitions along the north edge (run t21)](runs/img/npu_tile_final.png)

**Release 1.3 delivers the patched tile `npu_tile_eco`, which is not signed
off.** ECO reg_reset_load (`eco/reg_reset_load/`) fixes the register-reset
bug of release 1.2 on its routed tile: after a register reset during a load
into a partition, `LAYER_START` is refused with SLVERR until the load ends
(specification, section ECO reg_reset_load). The fix adds 34 cells and
removes 16, moves no start cell and reroutes only the patch's own 92 nets
(run e5). Its sign-off passes 27 checks, `equiv`, `rtl`, `gatesim` and
`frozen` among them, and fails `routing` and `drc` on 18 corner-spacing
markers next to the patch's wires and its own setup goal by 0.3 ps (see the
open list and `signoff/pending`). The signed-off tile is still release 1.2's
(commit `880ad6b`, tag `v1.2`, runs b8 and t21), which needs the software
rule after a register reset. `make` rebuilds release 1.2 from an empty build
folder to the same final DEF and netlists (run r13a, 20:35 to 23:54), and
`make signoff` then builds and judges the ECO. Release 1.3's release run
(r13, commit `2b95f94`) gives SIGNOFF PASS for `pe_cluster` and `npu_tile`,
SIGNOFF FAIL for `npu_tile_eco`, passes every own script and exits with
status 2 (`doc/release.rst`, Release 1.3).

Release 1.2 recovers the partition's hold buffers: its flow orders each
scan chain on the built clock tree before hold repair, frees the kit's
`HB1xp67` and `HB2xp67` delay cells in the hold-repair sessions only, and
puts 15 ps of hold margin on every path with 6 ps more on the crossbar
inputs, in place of 20 ps everywhere. The partition holds 1,526 hold
buffers instead of 13,649 (59,446 standard cells instead of 71,562, 58.70%
final utilization instead of 63.86%), and the tile 2,633 instead of 4,530
(`runs/pe_cluster_hold.rst`). The partition's RTL, synthesis, placement and
outline are release 1.1's. Each figure below names the run that made it
(see `runs/`). CI (`make -j 3 ci`) runs on every landing.

The RTL is frozen at commit `7ca2861`. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the
specification (section RTL freeze) lists each one since, the latest being
the wiring of the partitions' scan chains and the packed arrays of
`reduce_tree` (commit `e72fa46`).

The figures below come from release 1.2's release run at commit `4e793c8` (runs b8 and
t21), which run r13a repeats, unless the run column names another run.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | 60.92 (seed 1), 60.42 (seed 2) | bench `workload` | met |
| setup and hold, pe_cluster, both modes, SS/TT/FF, extracted | no negative slack | setup +0.013 ns (func SS), hold +0.003 ns (FF) | b8, `signoff run` | met |
| partition hold at FF against the flat loss (issue target of release 1.2: at or above the loss, 6 ps in the specification) | 6.0 ps as one figure | +3.4 ps (one scan hop; scan hops lose 0.03 ps flat; next endpoint +9.0 ps) | b8, `signoff run` | missed as one figure, see the open list |
| partition hold cells (release 1.2) | a third of run b7's 13,649 in count and area; scan-hop cells cut by three quarters | 1,526 (11%), 111.2 um2 (11%); scan hops 12,972 to 894 (-93%) | b8, `scripts/hold_cells.py` | met |
| setup and hold, npu_tile, both modes, SS/TT/FF, extracted | no negative slack | setup +0.008 ns (func SS, outputs included), hold +0.015 ns (FF) | t21, `signoff run` | met |
| flat timing across both levels | no negative slack | setup +0.008 ns (func SS), hold +0.002 ns (SS and FF, both modes) | b8 with t21, `scripts/flat_timing.py` | met |
| placed WNS at SS, pe_cluster | -0.047 ns or better | 0.000 ns | b4 (b5 keeps its placement), `make report-pe_cluster` | met |
| placed WNS at SS, npu_tile | -0.047 ns or better | -0.010 ns with the flow's SDC and in mode func | placement of t11, which t15 and t18 to t21 keep; `flow/report.tcl` on `3_place`, 2026-12-24 | met |
| partition utilization (after placement) | 56% | 55.76% (58.70% in the final layout; release 1.1: 63.86%) | b5 (b8 keeps its placement), `scripts/measure.py` | met |
| partition outline | 1.2:1 | 1.198:1 (145.584 x 121.5 um) | b5 | met |
| channels between partitions | 12 um or less | 4.32 um | t21, `scripts/measure.py` | met |
| SLVT share, each level | 32% or less | 0% (LVT and RVT only) | b5, t11 | met |
| static IR drop at 1.25 x peak, pe_cluster | 0.5% | 0.24% VDD, 0.33% VSS | b8 | met |
| static IR drop at 1.25 x peak, npu_tile | 1.9% | 0.99% VDD, 1.37% VSS | t21 | met |
| slew, capacitance, fanout | Liberty and SDC limits | pe_cluster none over (worst 239 ps); npu_tile none over (worst 273 ps) | b8; t21 | met |
| port-register skew and clock slew, npu_tile | 46.85 ps, 60 ps at TT | 33.7 ps, 32.6 ps (release 1.1: 30.2 ps, 26.3 ps) | t21, `signoff run` | met |
| tile `core_clk` register insertion at SS (specification, Clock tree) | 650 ps or less | 504.0 ps (release 1.1: 539.4 ps) | t21, `scripts/measure.py` | met |
| partition flops against the tile's registers at SS | within 15 ps | +0.6 ps (release 1.1: +0.9 ps) | t21, `scripts/measure.py` | met |
| `cfg_clk` against `core_clk` registers at SS | within 20 ps | -4.3 ps (release 1.1: -0.4 ps) | t21, `scripts/measure.py` | met |
| ECO reg_reset_load: new case (`cfg_reset` run) | fails on release 1.2's RTL, passes on the patched RTL and netlists | fails at core cycle 7,355 on release 1.2's RTL; passes on the patched RTL, its synthesis and the patched final netlist (gate simulation) | e1, e5 | met |
| ECO: frozen against release 1.2's tile | `cells_moved` 0; ports, pins, outline, placement, clock tree kept | 0 moved; 34 added, 16 removed (listed), 92 nets rerouted, all the patch's own | e5, `signoff run` | met |
| ECO: setup and hold against the start (+0.008 / +0.015 ns) | no worse by more than 2 ps | +0.0057 / +0.0155 ns | e5, `signoff run` | setup missed by 0.3 ps |
| ECO: flat timing with b8 | no negative slack | setup +0.006 ns, hold +0.002 ns | e5, `scripts/flat_timing.py` | met |
| ECO: routing and DRC | clean | 18 corner-spacing markers (M2/M3, 20 nm) next to the patch's wires | e5, `signoff run` | missed, see the open list |
| DRC, LVS, pe_cluster | clean | pass (sampled windows) | b8 | met |
| DRC, LVS, npu_tile | clean | pass (sampled windows) | t21 | met |
| equivalence and RTL proof, both levels | pass | pass | b8, t21 | met |
| scan chains | every chain shifts | 4 of 4 partition chains and 8 of 8 tile chains pass on the final netlists | b8, t21, `scripts/scan_shift.py` | met |
| bank read reach | 240 um (derived, DR-15) | 154.1 um | t11, `scripts/check_floorplan.py` | met |
| cells, pe_cluster (estimate 26,000, `COLS` = 4) | 78,000 synthesized (1.5 x 52,000) | 57,352 synthesized | b5 | within bound, far above the estimate |
| cells, npu_tile own (estimate 15,000) | 45,000 synthesized (1.5 x 30,000) | 30,150 synthesized | t11 | within bound, above the estimate |
| mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) at the tile | t11, `signoff run` | met |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | t11, `signoff run` | met |
| power at the peak workload, pe_cluster | | 38.69 mW, leakage 0.563 mW (typical corner; release 1.1: 39.06 mW) | b8 | reported |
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
* Sign-off's mutation check lists four surviving mutants at the tile and
  five at the partition. No test was added: eight change nothing that the
  specification defines, and one only adds 2 to 10 cycles to a layer, which
  no run checks (Verification, section Surviving mutants).
* `npu_tile_eco` is not signed off. The ECO's wires break the 20 nm corner
  spacing of M2 and M3 at 18 places next to held wires (run e5: routing 3 +
  15, deck 3 + 13 in its sampled windows). The scratch router's closing
  min-area patches are not held to corner spacing against the special wires
  that stand for the rest of the tile. Three attempts failed: routing again
  the held nets that the markers name (16 new markers), obstructions at the
  markers (the router stayed at 3 violations) and corner squares on the held
  shapes (the same 18 markers). Not tried: keeping the held nets as regular
  wires without guides in the scratch session, or moving the patches by
  script.
* The ECO's setup goal is missed by 0.3 ps (+0.0057 ns against +0.006): the
  patch joins the core reset flop's `QN` net, which its repair buffered, and
  the reset paths into `u_xbar/bank_wdata` lose 2.3 ps. One attempt, not
  three.
* CI took 23 minutes on a machine that also ran routing and sign-off (load
  average near 28 on 15 cores), over its aim of 20; the ECO's mutation check
  alone takes about 5 minutes of it.
* A 3x3 layer must have exactly 16 input channels (DR-14). Deeper layers
  need partial sums kept across channel groups and double-buffered windows,
  which are not built.
* Release 1.2's hold target for the partition is missed as one figure:
  run b8's sign-off hold at FF is +3.4 ps, on one scan hop into the kept
  last flop of chain 0, where routing took 11.6 ps of the 15 ps margin;
  every other endpoint reads +9.0 ps or more. Scan hops and paths inside
  lose at most 0.05 ps in flat timing, and the crossbar inputs, which lose
  6.0 ps, carry 6 ps more margin; read as one figure against the largest
  flat loss (6.0 ps, specification, Sizes and margins), the target is
  missed by 2.6 ps. Three attempts: a margin of 10 ps (run b8b, +2.4 ps), a
  margin of 15 ps (run b8, +3.4 ps), and a hold repair at 7 ps in an `eco`
  stage on the partition's extracted wires, whose detailed route ran over
  25 minutes and was stopped. Flat hold is +0.002 ns at every corner and
  mode.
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
