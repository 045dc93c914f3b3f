Release runs of release 1.3 (runs r13a and r13)
===============================================

Run r13a: release 1.2 rebuilt
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of release
1.2's commit ``880ad6b`` with an empty build folder, at 12 threads for both
levels, from 20:35 to 23:54 on 2026-12-24, and exited 0. Every stage ran for
the first time::

   stage: pe_cluster cts runs for the first time
   ...
   stage: npu_tile route runs for the first time
   SIGNOFF PASS pe_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS npu_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: every check passed

The record checks of both levels pass against ``runs/signoff.csv`` (18 and 19
figures within 2%). The clone stood where no locked copy was within reach,
so ``lock`` had nothing to compare in this run.

.. list-table::
   :header-rows: 1

   * - file
     - r13a against b8 and t21
   * - ``6_final.def``, ``6_final.v`` of both levels
     - equal (SHA-256 ``26289b77...`` and ``db44f5b8...`` for the DEFs)
   * - ``1_2_yosys.v`` of both levels
     - equal once the ``src`` attributes, which hold the checkout's path, are left out
   * - ``6_final.gds`` of both levels
     - same size, 936 and 1,128 bytes differ (the GDS time stamps)

Run r13: the release run of release 1.3
---------------------------------------

On 2026-12-25 one ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean
clone of commit ``2b95f94`` on the build folder of run r13a, from 00:53 to
02:31 . Every stage of both levels was up to date, and the ECO's
stages ran for the first time and wrote a layout equal to run e5's (the same
``6_final.def`` and ``edits.tcl``). ``pe_cluster`` ends SIGNOFF PASS (29
checks) and ``npu_tile`` SIGNOFF PASS (30 checks) with the release bars and
their record checks. ``npu_tile_eco`` ends SIGNOFF FAIL: 27 checks pass,
``routing`` and ``drc`` fail on the 18 corner-spacing markers, ``goals`` on
setup (+0.0057 ns against +0.006 ns), and ``record`` on its missing row of
``runs/signoff.csv``, which run e5 wrote and which was committed after
``2b95f94``. Every own script passes at all three: scan flush, floorplan
check, four-state check, flat timing (patched tile with b8: setup +0.006 ns,
hold +0.002 ns) and the measurements. ``make`` exits with status 2 for the
failed sign-off of ``npu_tile_eco``. CI (``.ci/run`` with an empty ``HOME``)
passed at ``aadb1af`` in 23 minutes on the loaded machine.

::

   signoff: signoff-npu_tile_eco: exit code 1
   signoff: failed checks: signoff-npu_tile_eco
   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS npu_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL npu_tile_eco (not signed off): 27 passed; failed: routing, drc, goals, record; not applicable: antenna, rebuilt, faults
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for npu_tile_eco: run once with --record, and commit it

The patched tile's figures and the misses are in ``eco_reg_reset_load.rst``
(run e5, whose layout this run repeats).
