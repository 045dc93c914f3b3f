# Solsona-NPU

Solsona-NPU is the INT8/INT16 convolution tile of a smart-camera SoC: 64 INT8
MACs a cycle at 1.067 GHz, with the INT16 outlier weights computed on side
lanes, built in ASAP7 from RTL to GDS. The top level `npu_tile` holds a 16 KB
global buffer in eight banks, the crossbar, the reduction and requantization,
the fabric streams and an AXI4-Lite register port, and places the partition
`pe_cluster` (a 4 x 4 row-stationary PE array with its outlier lanes and
filter, correction and list SRAMs) four times.

![npu_tile routed, with the four pe_cluster partitions along the north edge (run t9)](runs/img/npu_tile_final.png)

**The design is not signed off.** The closure runs took both levels to GDS,
hand-off views and a full sign-off: the partition `pe_cluster` in run b4 and
the top `npu_tile` in run t9. The partition ends SIGNOFF OPEN with only its static drop open (VDD 0.95% against 0.5%). The tile's full run ended SIGNOFF FAIL on DRC (M7 straps above the layer's width limit, and M4 shapes at the partitions' SRAMs) and on a reset crossing in mode shift, since mended in its configuration; an ECO round on a copy of its database cleared the slew and hold misses but broke sign-off's routing check, so the stage stays off. Flat timing across both levels and the tile's static drop also miss. Every miss stands in
`signoff/pending` with its figure, and each figure below names the run that
made it (see `runs/`). The partition's figures come from commit `cfdba35` and the tile's from commit `f5d62af`. CI
(`make -j 3 ci`) runs on every landing.

The RTL is frozen at commit `7ca2861`. From then on, an RTL change needs a
reason from a report, a review finding or a failing test, and the
specification (section RTL freeze) lists each one since, the latest being
the wiring of the partitions' scan chains and the packed arrays of
`reduce_tree` (commit `e72fa46`).

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, reference 3x3 layer | 54.4 MACs/cycle or more | 60.92 (seed 1), 60.42 (seed 2) | bench `workload` | met |
| setup and hold, pe_cluster, both modes, SS/TT/FF, extracted | no negative slack | setup +0.017 ns (func SS), hold +0.012 ns (FF) | b4, `signoff run` | met |
| setup and hold, npu_tile, both modes, SS/TT/FF, extracted | no negative slack | setup -0.045 ns (func SS, 29 endpoints), output setup -0.029 ns (16 `wr_data` ports), hold -0.001 ns (FF, 1 endpoint) | t9, `signoff run` | missed, pending |
| flat timing across both levels | no negative slack | setup -0.097 ns (func SS, `wr_data` ports), hold -0.026 ns (func FF) and -0.030 ns (shift FF) on top input ports | t9, `scripts/flat_timing.py` | missed, pending |
| placed WNS at SS, pe_cluster | -0.047 ns or better | 0.000 ns | b4, `make report-pe_cluster` | met |
| placed WNS at SS, npu_tile | -0.047 ns or better | -0.009 ns with the flow's SDC, 0.000 ns in mode func | t9, `make report-npu_tile` | met |
| partition utilization (after placement) | 56% | 55.76% (63.9% in the final layout) | b4, `scripts/measure.py` | met |
| partition outline | 1.2:1 | 1.198:1 (145.584 x 121.5 um) | b4 | met |
| channels between partitions | 12 um or less | 4.32 um | t9, `scripts/measure.py` | met |
| SLVT share, each level | 32% or less | 0% (LVT and RVT only) | b4, t9 | met |
| static IR drop at 1.25 x peak, pe_cluster | 0.5% | 0.95% VDD, 0.40% VSS | b4 | missed, pending |
| static IR drop at 1.25 x peak, npu_tile | 1.9% | 2.34% VDD, 2.23% VSS, in the band's centre | t9 | missed, pending |
| slew, capacitance, fanout | Liberty and SDC limits | pe_cluster none over; npu_tile 18 pins over (worst 425 ps, inside `u_stream_out`) | b4; t9 | missed at npu_tile, pending |
| port-register skew and clock slew, npu_tile | 46.85 ps, 60 ps at TT | within both | t9 | met |
| DRC, LVS, pe_cluster | clean | DRC (sampled windows) and LVS pass; the tile's run found M4.W.3 markers inside the partition copies | b4, t9 | open, pending |
| DRC, LVS, npu_tile | clean | LVS passes; DRC fails M7.W.2 (113) and M4.W.3 (805) on 240 of 1,200 windows | t9 | missed, pending |
| equivalence and RTL proof, npu_tile | pass | pass | t9 | met |
| scan chains | every chain shifts | 4 of 4 partition chains and 8 of 8 tile chains pass on the final netlists | b4, t9, `scripts/scan_shift.py` | met |
| bank read reach | 240 um (derived, DR-15) | 154.1 um | t9, `scripts/check_floorplan.py` | met |
| cells, pe_cluster (estimate 26,000, `COLS` = 4) | 78,000 synthesized (1.5 x 52,000) | 57,352 synthesized | b4 | within bound, far above the estimate |
| cells, npu_tile own (estimate 15,000) | 45,000 synthesized (1.5 x 30,000) | 30,150 synthesized | t9 | within bound, above the estimate |
| mutants | 85% all, 70% control | 93% (28 of 30), 90% (18 of 20) at the tile | `signoff --only mutants` | met |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | `signoff --only coverage` | met |
| power at the peak workload, pe_cluster | | 39.0 mW (typical corner) | b4 | reported |
| power at the peak workload, npu_tile | | 195 mW (typical corner, each partition at its own 39.0 mW) | t9 | reported |

Figures that involve an SRAM path rest on the SRAMs' typical-only timing
views with a 10% derate, so they are estimates. The top's figures rest on the
partition's views, so they are estimates too.

Open, plainly:

* The tile's DRC fails on two rules (run t9): the 1.2 um M7 straps break
  M7.W.2 (0.64 um width limit), and M4 shapes at the SRAMs of the partition
  copies break M4.W.3. The second lies inside the partition, whose own
  sign-off drew other windows; the new SRAM straps' M4-M5 vias are the likely
  source and are not yet traced. Both need a new route of the levels.
* The tile misses setup by 0.045 ns (29 endpoints), output setup by
  0.029 ns and hold by 0.001 ns, and 18 pins break the slew limit (run t9).
  The `eco` stage on a copy of the routed database reached setup -0.023 ns
  with no slew or hold miss, and its router reported no violation, but
  sign-off found 5,207 corner-spacing markers on untouched nets and 8 wires
  missing from the GDS, so the stage stays disabled until its round routes
  clean by sign-off's checker.
* Flat timing across both levels misses on the top's port paths (setup
  -0.097 ns at `wr_data`, hold -0.026 and -0.030 ns on `rd_data` and
  `scan_in`). Its budgets count from the mean clock arrival of all registers,
  which the partitions' flops set about 56 ps earlier than the top's
  registers, and every such path pays the 5% derate on about 700 ps of
  insertion. A shorter tile tree and balancing the top to the partitions'
  measured mean are the next steps. The hold misses inside the partition that
  run t8 showed are gone.
* The static drop misses at both levels: the partition's at row ends whose
  M5 VDD strap stops at an SRAM halo, the tile's in the band's centre, where
  the band keeps M5 and M6 every 10 um.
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
* The partition's 20 ps hold margin took 13,664 hold buffers (run b4),
  mostly on scan chain hops between flops on different clock leaves.
  Ordering each chain by leaf would remove most of them.
* The SRAM clock buffers that `flow/npu_tile/clock.tcl` adds carry a
  hierarchical name in a different module, so the flow's own SPEF reader
  finds no parasitics for their nets; sign-off extracts its own.
* The bound check on the correction port (every folded correction equal to
  a shadow of the correction SRAM) exists only outside the repository,
  because sign-off refuses a `bind` into the design from the testbench. The
  assertions in `column_fold` and `cluster_seq` and the output comparison
  cover that case instead.
* Release 1.0 is not made, since not every check passes (`doc/release.rst`).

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

`make signoff` runs `signoff run` at both levels, then `scripts/scan_shift.py`
at each level, `scripts/xcheck.py`, `scripts/flat_timing.py`,
`scripts/measure.py` and `scripts/check_floorplan.py` at each level, and
fails at the end if any step failed. It takes about four hours at 12
threads.

`make -j 3 ci` compares the locked limits, runs `signoff` (design, bench,
coverage, mutants) at both levels, runs the partition's flow through global
placement with its placement checks, runs `signoff --early` on the placed
partition and the synthesized top, and holds the placed partition to its
floorplan and scan targets. `build/` holds every product; it may be a link
to a cache folder.
