# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with the INT16 outlier weights computed on side
lanes, built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB
global buffer in eight banks, the crossbar, the reduction and requantization,
the fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes and
filter, correction and list SRAMs) four times.

![npu_tile routed, with the four pe_cluster partitions along the north edge (run t8)](runs/img/npu_tile_final.png)

**The design is not signed off.** Both levels have been taken to GDS and
hand-off views and through a full sign-off run: the partition `pe_cluster`
in run b3 and the top `npu_tile` in run t8. Both runs end SIGNOFF OPEN, with
their misses in `signoff/pending` with their figures. At the partition these are
the static IR drop and 70 slew misses. At the top they are setup (-0.025 ns),
hold (-0.010 ns at FF), slew, port-register skew, IR drop, and two
comparisons that fail on names (scan inputs of the partitions rewired by
stitching, and flops in `u_reduce` named off by one bit). An ECO round for
the top's timing and slew met its targets before routing, but its
incremental detailed route did not finish. Each figure names the run that
made it (see `runs/`). CI (`make -j 3 ci`) passes on a clean checkout in
about 25 minutes.

The RTL is frozen at commit `7ca2861`. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the
specification (section RTL freeze) lists each one since.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | 60.92 (seed 1), 60.43 (seed 2) | bench `workload` | met |
| setup and hold, pe_cluster, both modes, SS/TT/FF, extracted | no negative slack | setup +0.017 ns (func SS), hold +0.004 ns (FF) | b3, `signoff run` | met |
| setup and hold, npu_tile, both modes, SS/TT/FF, extracted | no negative slack | setup -0.025 ns (func SS), hold -0.010 ns (FF, func and shift) | t8, `signoff run` | missed, pending |
| flat timing across both levels | no negative slack | setup -0.078 ns (func SS), hold -0.027 ns (FF) | t8, `scripts/flat_timing.py` | missed, pending |
| placed WNS at SS, pe_cluster | -0.047 ns or better | +0.001 ns | b3 | met |
| placed WNS at SS, npu_tile | -0.047 ns or better | -0.015 ns (TNS -0.029 ns) with `scan_en` and `test_mode` at 0; -0.217 ns with the flow's SDC, which times `scan_en` at the core clock | t8, `make report-npu_tile` | met in mode func |
| partition utilization (after placement) | 56% | 55.76% (60.2% in the final layout) | b3, `scripts/measure.py` | met |
| partition outline | 1.2:1 | 1.198:1 (145.6 x 121.5 um) | b3 | met |
| channels between partitions | 12 um or less | 4.32 um | t8, `scripts/measure.py` | met |
| SLVT share, each level | 32% or less | 0% (LVT and RVT only) | b3, t8 | met |
| static IR drop at 1.25 x peak, pe_cluster | 0.5% | 2.53% VDD, 4.36% VSS, at an SRAM's supply pins | b3 | missed, pending |
| static IR drop at 1.25 x peak, npu_tile | 1.9% | 4.71% VDD, 5.69% VSS, where the partitions' current enters | t8 | missed, pending |
| slew, capacitance, fanout, pe_cluster | Liberty and SDC limits | 70 pins over 320 ps, worst 394 ps | b3 | missed, pending |
| DRC, LVS, pe_cluster | clean | DRC and LVS pass | b3 | met |
| DRC, LVS, npu_tile | clean | DRC passes (on the 240 of 1,200 windows that sign-off draws) and LVS passes | t8 | met |
| slew, port-register skew, npu_tile | Liberty, SDC and sign-off limits | 120 pins over 320 ps (worst 439 ps); port registers 60.0 ps from their mean against 46.85 ps | t8 | missed, pending |
| scan chains | every chain shifts | 4 of 4 partition chains (b3) and 8 of 8 tile chains (t8) pass on the final netlists | b3, t8, `scripts/scan_shift.py` | met |
| cells, pe_cluster (estimate 26,000, `COLS` = 4) | 78,000 synthesized (1.5 x 52,000) | 57,352 synthesized | b3 | within bound, far above the estimate |
| cells, npu_tile own (estimate 15,000) | 45,000 synthesized (1.5 x 30,000) | 29,863 synthesized | t8 | within bound, above the estimate |
| mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) | `signoff --only mutants` | met |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | `signoff --only coverage` | met |
| power at the peak workload, pe_cluster | | 38.7 mW (typical corner) | b3 | reported |
| power at the peak workload, npu_tile | | 194 mW (typical corner, each partition at 38.7 mW) | t8 | reported |

Figures that involve an SRAM path rest on the SRAMs' typical-only timing
views with a 10% derate, so they are estimates. The top's figures rest on the
partition's views, and runs t4 and t5 on views from the partition's global
route, so they are estimates too.

Open, plainly:

* The top's setup, hold, slew and port-buffer misses (run t8) need an ECO
  round on the routed database. `flow/lib/eco_extract.tcl` and
  `flow/lib/eco.tcl` with `flow/npu_tile/eco_edits.tcl` fix them before
  routing, but the incremental detailed route stopped on a pin without
  access point (DRT-1231) in its third pass, so no level sets `ECO_TCL` yet.
* The top's port registers spread up to 60 ps from their mean at SS, against
  46.85 ps, and flat timing across both levels is worse than sign-off's
  view-based timing (setup -0.078 ns at the `wr_data` ports, hold -0.027 ns).
* The IR drop misses at both levels. The partition's drop gathers at its
  SRAMs' supply pins and needs a grid change there. The top's worst points
  are where each partition's current enters the top grid.
* The partition's slew misses need a repair on its routed database.
* Two sign-off comparisons fail on names alone and need the next RTL
  revision: the partitions' scan chains 0 to 3 should be wired in the RTL, so
  that stitching no longer rewires the partitions' `scan_in` pins, and
  `tree_carry` and `partial` in `reduce_tree` should be packed arrays, so that
  synthesis keeps their constant lanes and the flops keep their bit numbers.
* A register reset during a load into a partition's filter SRAM or lane
  list clears the load's busy state in `axil_regs` while the partition
  still serves the write, so a `LAYER_START` after it is accepted and the
  layer's filter read can be lost. This was found by reading the RTL and is
  not covered by the `cfg_reset` bench run, whose load goes to the global
  buffer. Software must wait for `LOAD_BUSY` = 0 after a register reset.
* The registers on the banks' read data stand up to 151.4 um from the
  farthest bank's pins, against the 120 um that the floorplan check holds,
  because the centre was widened for routing (run t8).
* The SRAM clock buffers that `flow/npu_tile/clock.tcl` adds carry a
  hierarchical name in a different module, so the flow's own SPEF reader
  finds no parasitics for their nets; sign-off extracts its own.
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
