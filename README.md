# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with the INT16 outlier weights computed on side
lanes, built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB
global buffer in eight banks, the crossbar, the reduction and requantization,
the fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes and
filter, correction and list SRAMs) four times.

![pe_cluster routed (run b3)](runs/img/pe_cluster_final.png)

**The design is not signed off.** The partition `pe_cluster` has been taken
to GDS and hand-off views (run b3), and its full sign-off run ends OPEN: every
check passes except the static IR drop and 70 slew misses, both listed in
`signoff/pending`. The top `npu_tile` has its clock tree (runs t4 to t6) but
no route yet: its global route overflowed among the inner banks (run t6),
and with wider bank pin channels and centre it converged (run t7), but
detailed routing then stopped on nets at the pin edge of one bank
(DRT-0255). The top's GDS, its sign-off run and flat timing are therefore
open. Each figure names the run that made it (see `runs/`). CI
(`make -j 3 ci`) passes on a clean checkout in about 25 minutes.

The RTL is frozen at commit `7ca2861`. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the
specification (section RTL freeze) lists each one since.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | 60.92 (seed 1), 60.43 (seed 2) | bench `workload` | met |
| setup and hold, pe_cluster, both modes, SS/TT/FF, extracted | no negative slack | setup +0.017 ns (func SS), hold +0.004 ns (FF) | b3, `signoff run` | met |
| setup and hold, npu_tile | no negative slack | after the tree, before routing: setup -0.033 ns, hold +0.020 ns SS, +0.007 ns FF | t6 | open |
| placed WNS at SS, pe_cluster | -0.047 ns or better | +0.001 ns | b3 | met |
| placed WNS at SS, npu_tile | -0.047 ns or better | -0.005 ns (TNS -0.137 ns) | t3 | met |
| partition utilization (after placement) | 56% | 55.76% (60.2% in the final layout) | b3, `scripts/measure.py` | met |
| partition outline | 1.2:1 | 1.198:1 (145.6 x 121.5 um) | b3 | met |
| channels between partitions | 12 um or less | 4.3 um | t6 | met |
| SLVT share, each level | 32% or less | 0% (LVT and RVT only) | b3, t6 | met |
| static IR drop at 1.25 x peak, pe_cluster | 0.5% | 2.53% VDD, 4.36% VSS, at an SRAM's supply pins | b3 | missed, pending |
| static IR drop, npu_tile | 1.9% | not run | | open |
| slew, capacitance, fanout, pe_cluster | Liberty and SDC limits | 70 pins over 320 ps, worst 394 ps | b3 | missed, pending |
| DRC, LVS, pe_cluster | clean | DRC and LVS pass | b3 | met |
| DRC, LVS, antennas, npu_tile | clean | not run | | open |
| scan chains | every chain shifts | 4 of 4 partition chains pass on the final netlist | b3, `scripts/scan_shift.py` | met at the partition |
| cells, pe_cluster (estimate 26,000, `COLS` = 4) | 78,000 synthesized (1.5 x 52,000) | 57,352 synthesized | b3 | within bound, far above the estimate |
| cells, npu_tile own (estimate 15,000) | 45,000 synthesized (1.5 x 30,000) | 29,154 synthesized | t3 | within bound, above the estimate |
| mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) | `signoff --only mutants` | met |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | `signoff --only coverage` | met |
| power at the peak workload, pe_cluster | | 38.7 mW (typical corner) | b3 | reported |

Figures that involve an SRAM path rest on the SRAMs' typical-only timing
views with a 10% derate, so they are estimates. The top's figures rest on the
partition's views, and runs t4 and t5 on views from the partition's global
route, so they are estimates too.

Open, plainly:

* The top has no route, GDS, sign-off run or flat timing yet (runs t6, t7):
  detailed routing fails at the pin edge of `u_bank4`.
* The partition's IR drop and slew misses need a grid change at the SRAMs
  and a repair on the routed database.
* A 3x3 layer must have exactly 16 input channels (DR-14). Deeper layers
  need partial sums kept across channel groups and double-buffered windows,
  which are not built.
* The top's register tree sits near 700 ps at SS, twice the partition's own
  insertion, because the tree builder and the balancing script both add
  delay to meet the partitions' views.
* The bound check on the correction port (every folded correction equal to
  a shadow of the correction SRAM) exists only outside the repository,
  because sign-off refuses a `bind` into the design from the testbench. The
  assertions in `column_fold` and `cluster_seq` and the output comparison
  cover that case instead.
* The scan enable's transitions between shift and capture are timed in
  neither sign-off mode, since both hold `scan_en` constant.
* `flow/lib/cts_pre.tcl` (used by the partition run b3) and
  `flow/lib/cts_hold_srams.tcl` (used by the top) do the same job, the
  second also for gated SRAMs; the partition moves to the second at its next
  run.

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
    make views-pe_cluster  # the partition to GDS, with LEF, Liberty by corner, netlist, SPEF, SDC
    make views-npu_tile    # the same for the top, after the partition
    make signoff           # both levels from scratch, signoff at each, and the own checks below

`make signoff` runs `signoff run` at both levels, then `scripts/scan_shift.py`
at each level, `scripts/xcheck.py`, `scripts/flat_timing.py` and
`scripts/measure.py`, and fails at the end if any step failed. It takes
several hours.

`make -j 3 ci` compares the locked limits, runs `signoff` (design, bench,
coverage, mutants) at both levels, runs the partition's flow through global
placement with its placement checks, runs `signoff --early` on the placed
partition and the synthesized top, and holds the placed partition to its
floorplan and scan targets. `build/` holds every product; it may be a link
to a cache folder.
