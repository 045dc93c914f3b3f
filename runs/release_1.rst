Release run of 2026-12-23 (runs b7 and t15)
===========================================

One ``make signoff SIGNOFF_FLAGS=--release`` from a new checkout of commit
``fe1294f``, with an empty build folder, rebuilt both levels from the RTL to
their views and ran the sign-off command with the release bars at each level,
then the project's own checks. The flow ran at 12 threads at both levels.
The partition is run b7 and the tile run t15. Both repeat runs b6 and t14
figure for figure (sign-off's record check compares them with
``runs/signoff.csv`` and passes at both levels), so the layout pictures and
IR maps of runs b6 and t14 stand for them.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``pe_cluster`` synthesis to views (b7)
     - 19:37
     - 20:46
   * - ``npu_tile`` synthesis to views (t15), beside the partition's checks
     - 20:46
     - 22:07
   * - ``npu_tile`` sign-off, scan flush and floorplan check
     - 22:07
     - 22:40
   * - flat timing and measurements
     - 22:40
     - 22:49

The tile's ``eco`` stage gave the same lines as in run t14:

::

   ECO: before: slow corner setup WNS -8.3 ps, hold WNS 33.3 ps
   ECO: before: fast corner setup WNS 177.7 ps, hold WNS -9.5 ps
   ECO: 207 cells added
   ECO: 427 nets to reroute
   ECO: 399 neighbouring nets to reroute
   ECO: slow corner setup WNS -8.3 -> 4.5 ps
   ECO: fast corner hold WNS -9.5 -> 12.5 ps
   ECO: wrote 6_1_fill.odb in 16 minutes

Sign-off, with the release bars
-------------------------------

::

   PASS  slack        36 of 36 items passed, 1093 s
   PASS  ir           2 of 2 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        36 of 36 items passed, 88 s
   PASS  routing      6 of 6 items passed, 524 s
   PASS  lvs          7 of 7 items passed, 622 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - b7
     - t15
   * - setup slack, func SS
     - +0.017 ns
     - +0.007 ns
   * - hold slack, FF
     - +0.013 ns
     - +0.012 ns
   * - static drop, worst rail
     - 0.33%
     - 1.39%
   * - power, typical corner
     - 39.06 mW
     - 194.9 mW
   * - port-register skew, clock slew at TT
     - 44.1 ps, 45.6 ps
     - 36.1 ps, 47.1 ps
   * - cells, synthesized / placed
     - 57,352 / 71,562
     - 30,150 / 37,808
   * - mutants, all / control
     - 90% / 90%
     - 93.3% / 90%

Own checks
----------

::

   scan_shift: PASS pe_cluster, 4 chains
   scan_shift: PASS npu_tile, 8 chains
   xcheck: PASS no unknown control output in 506 core cycles
   check_floorplan: all checks passed            (each level)
   flat_timing: mode   corner  setup WNS  setup TNS  failing  hold WNS  hold THS  failing unconstrained
   flat_timing: func   slow        0.007      0.000        0     0.020     0.000        0             0
   flat_timing: func   fast        0.192      0.000        0     0.005     0.000        0             0
   flat_timing: shift  slow        0.847      0.000        0     0.020     0.000        0             0
   flat_timing: shift  fast        0.894      0.000        0     0.005     0.000        0             0
   measure: npu_tile clock/insertion: met, core_clk registers of the tile at 515.3 ps mean at SS (at most 650)
   measure: npu_tile clock/partitions: MISSED, partition flops at 563.9 ps (260.5 at the pins and 303.4 inside), +48.6 ps from the tile's registers (within 15)
   measure: npu_tile clock/cfg_clk: MISSED, cfg_clk registers at 542.0 ps, +26.7 ps from the core_clk registers (within 20)
   signoff: failed checks: measure

``make signoff`` exits 1 on the measurements alone. The two clock-spread
targets stand in ``signoff/pending`` after three attempts (runs t9, t11 and
t12), and a fourth trial on this run's placement is recorded in
:doc:`npu_tile_trunk_trial`.
