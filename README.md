# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with the INT16 outlier weights computed on side
lanes, built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB
global buffer in eight banks, the crossbar, the reduction and requantization,
the fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes and
filter, correction and list SRAMs) four times.

![npu_tile placed (run t3)](runs/img/npu_tile_placed.png)

**The design is not signed off.** Both levels are placed at full size on their
floorplans and meet the placed timing target. The partition has a clock tree
and a global route with no overflow (run b2); detailed routing, GDS, the
hand-off views and the full sign-off runs are open, and so is everything after
placement at the top. Each figure names the run that made it (see `runs/`).
CI (`make -j 3 ci`) passes on a clean checkout in about 30 minutes.

The RTL is frozen at commit `7ca2861`. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the
specification (section RTL freeze) lists each one since.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | 60.92 (seed 1), 60.43 (seed 2) | bench `workload` | met |
| placed WNS at SS, pe_cluster | -0.047 ns or better | -0.002 ns (TNS -0.002 ns) | p5 | met |
| placed WNS at SS, npu_tile | -0.047 ns or better | -0.005 ns (TNS -0.137 ns) | t3 | met |
| partition utilization | 56% | 55.75% | p5 | met |
| partition outline | 1.2:1 | 1.198:1 (145.6 x 121.5 um) | p5 | met |
| channels between partitions | 12 um or less | 4.3 um | t2 | met |
| SLVT share, each level | 32% or less | 0% (LVT and RVT only) | p5, t3 | met |
| cells, pe_cluster (estimate 26,000, `COLS` = 4) | 78,000 synthesized (1.5 x 52,000) | 57,356 synthesized | p5 | within bound, far above the estimate |
| cells, npu_tile own (estimate 15,000) | 45,000 synthesized (1.5 x 30,000) | 29,154 synthesized | t3 | within bound, above the estimate |
| mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) | `signoff --only mutants` | met |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | `signoff --only coverage` | met |
| setup and hold, both modes, all corners, extracted | no negative slack | partition at global route, estimated: setup -0.019 ns (scan enable), hold +0.033 ns SS, +0.010 ns FF | b2 | open |
| static IR drop at 1.25 x peak | 0.5% partition, 1.9% tile | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

Figures at SS rest on the SRAMs' typical-only timing views with a 10% derate,
so every SRAM path is an estimate. The top's figures rest on the partition's
abstract from its placed stage, with ideal clocks, so they are estimates too.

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
| `scripts/` | the project's own checks: floorplan targets, four-state check, scan shift |
| `designs/`, `signoff/` | the sign-off configuration of each level, the locked limits and the open items |
| `doc/` | specification, interface, units, constraints, verification and design review |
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
    make place-npu_tile report-npu_tile check-floorplan-npu_tile

`make -j 3 ci` compares the locked limits, runs `signoff` (design, bench,
coverage, mutants) at both levels, runs the partition's flow through global
placement with its placement checks, runs `signoff --early` on the placed
partition and the synthesized top, and holds the placed partition to its
floorplan and scan targets. `build/` holds every product; it may be a link
to a cache folder.
