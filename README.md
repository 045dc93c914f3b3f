# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with the INT16 outlier weights computed on side
lanes, built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB
global buffer in eight banks, the crossbar, the reduction and requantization,
the fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes and
filter, correction and list SRAMs) four times.

![npu_tile routed, with the four pe_cluster partitions along the north edge (run t14)](runs/img/npu_tile_final.png)

**Release 1.0 is made (commit `fe1294f`, tag `v1.0`, `doc/release.rst`).**
One `make signoff SIGNOFF_FLAGS=--release` from a new checkout with an empty
build folder rebuilt both levels and their views in 3 hours 12 minutes, and
both end SIGNOFF PASS with the release bars: the partition `pe_cluster` in
run b7 (29 checks) and the top `npu_tile` in run t15 (30 checks), whose
route goes through the flow's `eco` stage, which repairs hold, setup and slew
on the extracted wires and reroutes only the changed nets. Runs b7 and t15
repeat runs b6 and t14 figure for figure. Flat
timing across both levels and the scan shift, four-state and floorplan
checks pass. Two of the specification's clock-spread targets miss (the
partitions' flops and `cfg_clk` stand 48.6 and 26.7 ps after the tile's
registers, against 15 and 20 ps), so `make signoff` exits 1 on
`scripts/measure.py` alone. They stand in `signoff/pending` after three
attempts and are the release's open item. Each figure below names the run
that made it (see `runs/`). CI (`make -j 3 ci`) runs on every landing.

The RTL is frozen at commit `7ca2861`. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the
specification (section RTL freeze) lists each one since, the latest being
the wiring of the partitions' scan chains and the packed arrays of
`reduce_tree` (commit `e72fa46`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | 60.92 (seed 1), 60.42 (seed 2) | bench `workload` | met |
| setup and hold, pe_cluster, both modes, SS/TT/FF, extracted | no negative slack | setup +0.017 ns (func SS), hold +0.013 ns (FF) | b7, `signoff run` | met |
| setup and hold, npu_tile, both modes, SS/TT/FF, extracted | no negative slack | setup +0.007 ns, output setup +0.010 ns (func SS), hold +0.012 ns (FF) | t15, `signoff run` | met |
| flat timing across both levels | no negative slack | setup +0.007 ns (func SS), hold +0.005 ns (FF, both modes) | t15, `scripts/flat_timing.py` | met |
| placed WNS at SS, pe_cluster | -0.047 ns or better | 0.000 ns | b4 (b5 keeps its placement), `make report-pe_cluster` | met |
| placed WNS at SS, npu_tile | -0.047 ns or better | -0.009 ns with the flow's SDC, 0.000 ns in mode func | t9 (not rerun for t11's placement) | met at t9 |
| partition utilization (after placement) | 56% | 55.76% (63.86% in the final layout) | b5, `scripts/measure.py` | met |
| partition outline | 1.2:1 | 1.198:1 (145.584 x 121.5 um) | b5 | met |
| channels between partitions | 12 um or less | 4.32 um | t15, `scripts/measure.py` | met |
| SLVT share, each level | 32% or less | 0% (LVT and RVT only) | b5, t11 | met |
| static IR drop at 1.25 x peak, pe_cluster | 0.5% | 0.24% VDD, 0.33% VSS | b7 | met |
| static IR drop at 1.25 x peak, npu_tile | 1.9% | 0.93% VDD, 1.39% VSS | t15 | met |
| slew, capacitance, fanout | Liberty and SDC limits | pe_cluster none over (worst 237 ps); npu_tile none over (worst 268 ps) | b7; t15 | met |
| port-register skew and clock slew, npu_tile | 46.85 ps, 60 ps at TT | 36.1 ps, 47.1 ps | t15, `signoff run` | met |
| tile `core_clk` register insertion at SS (specification, Clock tree) | 650 ps or less | 515.3 ps (run t11: 609.2 ps) | t15, `scripts/measure.py` | met |
| partition flops against the tile's registers at SS | within 15 ps | +48.6 ps (partitions late; run t11: -66.1 ps) | t15, `scripts/measure.py` | missed, pending |
| `cfg_clk` against `core_clk` registers at SS | within 20 ps | +26.7 ps (`cfg_clk` late; run t11: -67.3 ps) | t15, `scripts/measure.py` | missed, pending |
| DRC, LVS, pe_cluster | clean | pass (sampled windows) | b7 | met |
| DRC, LVS, npu_tile | clean | pass (sampled windows) | t15 | met |
| equivalence and RTL proof, both levels | pass | pass | b7, t15 | met |
| scan chains | every chain shifts | 4 of 4 partition chains and 8 of 8 tile chains pass on the final netlists | b7, t15, `scripts/scan_shift.py` | met |
| bank read reach | 240 um (derived, DR-15) | 154.1 um | t11, `scripts/check_floorplan.py` | met |
| cells, pe_cluster (estimate 26,000, `COLS` = 4) | 78,000 synthesized (1.5 x 52,000) | 57,352 synthesized | b5 | within bound, far above the estimate |
| cells, npu_tile own (estimate 15,000) | 45,000 synthesized (1.5 x 30,000) | 30,150 synthesized | t11 | within bound, above the estimate |
| mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) at the tile | t11, `signoff run` | met |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | t11, `signoff run` | met |
| power at the peak workload, pe_cluster | | 39.06 mW (typical corner) | b7 | reported |
| power at the peak workload, npu_tile | | 194.9 mW (typical corner, each partition at its own 39.06 mW) | t15 | reported |

Figures that involve an SRAM path rest on the SRAMs' typical-only timing
views with a 10% derate, so they are estimates. The top's figures rest on the
partition's views, so they are estimates too.

Open, plainly:

* The tile's clock-spread targets: the partitions' flops stand 48.6 ps and
  the `cfg_clk` registers 26.7 ps after the `core_clk` registers after
  routing, against 15 and 20 ps (runs t14 and t15, with run t12's trees; run
  t11: 66 and 67 ps before). Three attempts missed (port balancing in t9, an
  own trunk in t11, aims from t11's rises in t12). The trunk net's western
  half is routed on M2 and M4 and its eastern half on M6, so the western
  partition pins arrive about 40 ps after the eastern ones. Two trials judged
  at the clock tree stage's global route kept that split: a trunk row 15 um
  deep (t16) and a trunk buffer for each half (t17, 32 ps). Sign-off and the
  flat timing pass with this skew. Routing the trunk nets on M6 ahead of
  global routing is the next attempt (`runs/npu_tile_trunk_trial.rst`).
* The `eco` stage's detailed route writes every net of the tile back, not
  only the rerouted ones (their wire data differs by a few nm a net), so the
  stage's result rests on sign-off's routing, DRC and LVS checks of the
  finished database, which pass in runs t14 and t15.
* Sign-off's mutation check lists four surviving mutants at the tile and
  five at the partition. No test was added: eight change nothing that the
  specification defines, and one only adds 2 to 10 cycles to a layer, which
  no run checks (Verification, section Surviving mutants).
* A register reset during a load into a partition's filter SRAM or lane
  list clears `axil_regs`'s record that the load targets a partition while
  `LOAD_BUSY` stays 1 and the partition still serves the write, so a
  `LAYER_START` after it is accepted and the layer's filter read can be
  lost. This was found by reading the RTL and is not covered by the
  `cfg_reset` bench run. Software must wait for `LOAD_BUSY` = 0 after a
  register reset.
* A 3x3 layer must have exactly 16 input channels (DR-14). Deeper layers
  need partial sums kept across channel groups and double-buffered windows,
  which are not built.
* The partition's 20 ps hold margin takes about 13,700 hold buffers, mostly
  on scan chain hops between flops on different clock leaves. Ordering each
  chain by leaf would remove most of them.
* The bound check on the correction port (every folded correction equal to
  a shadow of the correction SRAM) exists only outside the repository,
  because sign-off refuses a `bind` into the design from the testbench. The
  assertions in `column_fold` and `cluster_seq` and the output comparison
  cover that case instead.

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/` wrappers, `cluster/` the partition, `tile/` the top) |
| `sim/` | behavioural models of the SRAM macros and of the clock-gate cell |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the four-state and scan-shift testbenches |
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
    make signoff           # both levels from scratch, signoff at each, and the own checks below

`make signoff` builds the partition to its views, then the tile, one flow
stage at a time, and runs `signoff run` at both levels,
`scripts/scan_shift.py` and `scripts/check_floorplan.py` at each level,
`scripts/xcheck.py`, `scripts/flat_timing.py` and `scripts/measure.py`. A
level's checks run beside the next flow stage: the partition's beside the
tile's flow, the tile's beside its sign-off, flat timing beside the
measurements. Each check writes its exit code and log to
`build/signoff-steps`, every check runs even when another fails, and the
target fails at the end if any did. `make signoff SIGNOFF_FLAGS=--release`
runs both sign-offs with the release bars.

`make -j 3 ci` compares the locked limits, runs `signoff` (design, bench,
coverage, mutants) at both levels, runs the partition's flow through global
placement with its placement checks, runs `signoff --early` on the placed
partition and the synthesized top, and holds the placed partition to its
floorplan and scan targets. `build/` holds every product; it may be a link
to a cache folder.
