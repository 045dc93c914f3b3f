Partition clock tree and routing with both corners
==================================================

This run takes ``pe_cluster`` from a new placement to routing with the flow
described in :doc:`pe_cluster_backend_1`: both corners, a ``BUFx8`` and
``BUFx12f`` tree, the SRAM clock pins hung on the register tree, and the port
budgets read again once the tree is built.

SRAM pins on the track grid
---------------------------

The floorplan placed the SRAMs with ``place_macro -exact``, which left every
M4 pin of three SRAMs between two tracks. Without ``-exact`` the tool moves
each SRAM by less than one M4 track pitch (48 nm), so that its pins lie on
tracks. The outline,
halos and utilization do not change (55.76% placed), and the floorplan checks
pass. Pin access now gives no ``DRT-0418`` or ``DRT-0419`` warning, against
344 before.

Clock tree
----------

The tree was built from ``BUFx8_ASAP7_75t_L`` and ``BUFx12f_ASAP7_75t_L``, with
clock wires estimated on M5. Each SRAM was hung on the nearest leaf of the
register tree of its own clock.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - flop insertion, min / mean / max (ps)
     - 285.9 / 328.5 / 386.9
     - 165.0 / 186.0 / 216.1
   * - lane SRAMs (ps)
     - 331.7, 323.9
     - 190.4, 184.0
   * - correction SRAM (ps)
     - 347.8
     - 201.8
   * - filter SRAM (ps)
     - 390.2
     - 244.7

The filter SRAM is clocked 62 ps after the mean flop at the slow corner,
because its nearest leaf lies at the late end of the tree.
``report_clock_skew`` gives 251.6 ps, but that figure pairs a flop with a
clock gate's own clock pin, which sits high in the tree.

Timing repair after the tree
----------------------------

Setup repair worked on the worst 5% of the failing endpoints
(``TNS_END_PERCENT``). In a first try on the previous placement it worked
through all of them, and after ten minutes the worst slack had only moved from -69 to -25 ps. Nearly all
of those endpoints were the SE pins of scan flops, fed from ``scan_en`` with
the 420 ps budget of a functional port. With 5%, the same repair resized the
``scan_en`` tree and cleared them in under a minute.

::

   [INFO RSZ-0094] Found 3794 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 189 out of 3794 (5.00%) violating endpoints...
   final | 0 | 122 | 0 | 0 | 0 | +0.0% | -0.430 | -3089.5 | -0.4 | 1 | ...digit_one[1]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 345 endpoints with hold violations.
   final | 0 | 642 | 0 | +0.5% | 10.001 | 0.000 | ...live_weight[135]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 642 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS, slow (ps)
     - -88.3
     - -0.5
   * - setup TNS, slow (ps)
     - -62,320.7
     - -0.5
   * - hold WNS, slow (ps)
     - -22.0
     - 30.9
   * - hold WNS, fast (ps)
     - -49.9
     - 9.8
   * - hold buffers
     - 0
     - 642

Placement reported a worst slack of +0.784 ps before the tree.

Global route
------------

Global routing had no overflow, with the same layer use as before (39% of
M2, 32% of M3, 18% of M4, 3% of M5 and under 1% of M6) and 343,984 um of wire,
so no layer adjustment or pin spreading was needed. The repair after global
routing resized 45 cells and added 5 hold buffers. Read from the database with
global-route parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - slow
     - -18.7
     - -411.8
     - 33.2
   * - fast
     - 157.8
     - 0.0
     - 10.1

Every one of the 46 failing endpoints is the SE pin of a scan flop, reached
from ``scan_en``:

::

   u_array/g_row[0].g_column[1].u_pe/live_weight[1]$_SDFF_PN0_/SE  1143.13  1161.79  -18.66 (VIOLATED)

Sign-off holds ``scan_en`` constant in both modes, so these paths only exist
in the flow's own SDC, where ``scan_en`` has the 420 ps budget of a functional
port. The design holds 60,475 instances in 9,986 um2 of cells and macros (58%
of the core) at this point.

Detailed route
--------------

Detailed routing started from this database with no congestion to fix. Its
first iteration was still running when this record was written, 28 minutes
in:

::

   Completing 80% with 7714 violations.
   elapsed time = 00:28:17, memory = 16285.80 (MB).

At the same point the earlier run, with the SRAM pins off the track grid, had
9,939.

Not checked
-----------

The routed violation count, the antenna check, filler insertion, the final
report with extracted parasitics at both corners, the GDS and the hand-off
views have not been reached yet. ``scan_en`` to the scan flops' SE pins misses
setup by 18.7 ps at the slow corner after global routing. Scan chains are
not stitched in this run.
