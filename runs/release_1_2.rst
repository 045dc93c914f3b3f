Release run of 2026-12-24 (runs b8 and t21)
===========================================

One ``make signoff SIGNOFF_FLAGS=--release`` ran in the project's checkout
with a clean working tree at commit ``4e793c8``, on the build folder of runs
b8 and t21. ``flow/stage.py`` redoes a stage only when the content of its
inputs changed; none had, so every stage of both levels was taken as it
stood (``stage: ... is up to date`` for each), and every check ran. The
command exited 0 after 1 hour 5 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``pe_cluster`` and ``npu_tile`` stages (all up to date); the
       partition's sign-off, scan flush, floorplan check and the four-state
       check
     - 17:31
     - 18:00
   * - ``npu_tile`` sign-off, scan flush and floorplan check
     - 18:00
     - 18:29
   * - flat timing and measurements
     - 18:29
     - 18:36

Sign-off, with the release bars
-------------------------------

::

   PASS  lvs          7 of 7 items passed, 186 s
   PASS  electrical   13 of 13 items passed, 787 s
   PASS  slack        36 of 36 items passed, 788 s
   PASS  ir           2 of 2 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1655 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  electrical   13 of 13 items passed, 93 s
   PASS  slack        36 of 36 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 388 s
   PASS  ir           2 of 2 items passed, 585 s
   PASS  lvs          7 of 7 items passed, 681 s
   PASS  drc          3 of 3 items passed, 1738 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compares each level's main figures with
``runs/signoff.csv``, which runs b8 and t21 wrote with ``--record``; both
pass, so the release run repeats those runs.

The project's own checks
------------------------

::

   scan_shift: PASS pe_cluster, 4 chains
   scan_shift: PASS npu_tile, 8 chains
   xcheck: PASS no unknown control output in 506 core cycles
   check_floorplan: all checks passed          (both levels)
   flat_timing: mode   corner  setup WNS  setup TNS  failing  hold WNS  hold THS  failing unconstrained
   flat_timing: func   slow        0.008      0.000        0     0.002     0.000        0             0
   flat_timing: func   fast        0.215      0.000        0     0.003     0.000        0             0
   flat_timing: shift  slow        0.840      0.000        0     0.002     0.000        0             0
   flat_timing: shift  fast        0.892      0.000        0     0.003     0.000        0             0
   measure: npu_tile clock/insertion: met, core_clk registers of the tile at 504.0 ps mean at SS (at most 650)
   measure: npu_tile clock/partitions: met, partition flops at 504.6 ps (202.0 at the pins and 302.6 inside), +0.6 ps from the tile's registers (within 15)
   measure: npu_tile clock/cfg_clk: met, cfg_clk registers at 499.7 ps, -4.3 ps from the core_clk registers (within 20)
   measure: every target met (layout, clocks, ir)
   signoff: every check passed

The static drop maps ``img/ir_pe_cluster_*.png`` and ``img/ir_npu_tile_*.png``
are the ones this run's ``scripts/measure.py`` wrote.
