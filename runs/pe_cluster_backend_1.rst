Partition clock tree with stock settings
========================================

This run took the placed p3 database of ``pe_cluster`` through the stock clock
tree step and into global routing, with the flow's SDC as read at placement,
one slow corner and the stock buffer choice. It shows why the port budgets must
be read again once the tree is built.

Clock tree
----------

The tree builder chose ``BUFx24_ASAP7_75t_L`` for root and leaves and put the
four SRAMs and the 139 clock gates on a macro tree of their own. Balancing
added 95 delay buffers. Read from the tree database at the slow corner:

::

   flop CLK arrivals: n 10929 min 147.4 median 520.9 max 563.8
   SRAM u_filter/u_sram/u_ram          arrival 494.3
   SRAM u_store/u_ram/u_ram            arrival 507.7
   SRAM g_lane[0].u_lane/u_list/u_ram  arrival 390.4
   SRAM g_lane[1].u_lane/u_list/u_ram  arrival 431.3
   228.06 skew

Timing repair after the tree
----------------------------

The input and output delays still counted from the ideal clock, so every port
path lost or gained the whole insertion delay of about 520 ps. Setup repair
stopped at a port:

::

   final |  2 | 827 | 70 | 1 | 2 | +0.2% | -220.087 | ... | sts_backlog[1]
   [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair started at -512 ps on the partition reset and the crossbar
inputs and inserted 736 buffers without reaching the margin:

::

   0     | 0  |   0 | ... | -512.105 | -2282409.750 | rst_q$_DFF_P_/D
   final | 22 | 736 | ... | -462.558 |   -38987.285 | rst_q$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Those buffers are harmful once the budgets are right. With the SDC read again
on the tree database (``set ::clock_tree_built 1``, so that each delay counts
from the mean register arrival), the same database reads -605.6 ps of setup,
because the hold buffers now sit on input paths that have no hold problem.

Global route
------------

Global routing had no overflow on the first pass. Demand was 39% of M2, 33%
of M3, 18% of M4 and under 3% of M5 and M6, for 346,594 um of wire. The repair
that follows global routing found 3,258 setup endpoints and ended at -246.6 ps
on ``sts_backlog[0]``. Hold repair then met its margin only by adding another
1,906 buffers on the same input ports, 2,642 in all, and the step took 23
minutes:

::

   final |  0 | 1906 | 0 | +1.3% | 10.140 | 0.000 | xb_q_data[40]$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 1906 hold buffers.
   Took 616 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

Pin access warned about every SRAM pin. The pins of both lane SRAMs and of the
filter SRAM are off the M4 track grid (``DRT-0418``, 269 pins), and no M4 track
passes through the middle of the correction SRAM's pins (``DRT-0419``, 75
pins). The macros are placed with ``place_macro -exact``, which keeps the
row-snapped origin. Without ``-exact`` the tool moves each macro by less than
one M4 track pitch (48 nm) and every pin then lies on a track.

Fix
---

The flow now does the following:

* The floorplan places the SRAMs without ``-exact``, so their pins lie on
  tracks.
* It times both corners (``CORNERS = slow fast``) with a hold margin of 10 ps.
* It builds the tree from ``BUFx8`` and ``BUFx12f`` with clock wires estimated
  on M5.
* It takes the SRAM clock pins off before the tree and hangs each on the
  nearest register leaf of its own clock afterwards.
* It skips the stock repair, reads the level's SDC again after the tree and
  repairs setup and hold against those budgets (``flow/lib/cts_post.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (this run)
     - new settings, before repair
   * - mean flop insertion, slow
     - 521 ps (median)
     - 322 ps
   * - flop arrival spread, slow
     - 416 ps
     - 83 ps
   * - SRAMs against mean flop, slow
     - -131 to -14 ps
     - +6 to +77 ps
   * - hold buffers, tree and global route
     - 736 and 1,906
     - see the next run
   * - setup after global route
     - -246.6 ps
     - see the next run

The second column was measured in a scratch session on the same placed
database, before any repair.

Detailed route
--------------

Detailed routing was stopped by hand during its first iteration, 38 minutes
in, with the count of violations still rising:

::

   Completing 80% with 9939 violations.
   elapsed time = 00:29:54, memory = 16522.57 (MB).

Where those violations lay was not analysed, so their share at the
off-grid SRAM pins is not known.

Not checked
-----------

The routed DRC count, antennas, the fast corner and the final timing were not
reached in this run.
