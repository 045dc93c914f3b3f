Release 1.4 layout runs (b9, t22, b10, t23)
============================================

Run b9: lanes with two multipliers each
---------------------------------------

Commit ``5c588b4`` gave each outlier lane a second pair of byte multipliers
and a second activation read, so that a lane makes the MACs of two output
rows a cycle. The partition ran from synthesis to its views at 12 threads,
08:00 to 09:01, and ``signoff run signoff/pe_cluster.toml --record`` judged
it::

   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 18323 (at most 17700)
   SIGNOFF FAIL pe_cluster (not signed off): 27 passed; failed: goals

Every other check passed (setup +5.9 ps at SS, hold +5.7 ps at FF, 0 DRC).
The outline is sized from the scan netlist at 56% placed utilization, and
the netlist grew from 57,352 to 60,282 cells, so the die grew to 148.2 x
123.7 um against the 145.6 x 121.5 um of the outline at RTL freeze, and the
tile with it to 607.8 x 192.2 um (116,848 um2 against 114,000).

Both lanes of a partition capture the same ifmap words into the same slots
of their activation copies, so the copies are always equal. Commit
``aa763b8`` keeps one copy (``lane_window``) and lets both lanes read it.
The flow's synthesis and floorplan of that RTL give a die of 144.7 x 121.0
um (17,505 um2).

Run t22: the tile on b9's views
-------------------------------

The tile's tree stage stopped at detailed placement::

   [WARNING DPL-0005] Overlap check failed (1).
    core_clk_trunk_west (BUFx24_ASAP7_75t_L) overlaps TAP_TAPCELL_ROW_235_3799 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The trunk's branch buffer stands midway between two partition clock pins,
and with b9's pins that spot fell on a tap cell. ``spine_place`` now takes
the nearest free sites of the row (commit ``792ecb3``). The tree stage then
passed; the run was stopped in global routing once b9 was replaced.

Run b10: one activation window
------------------------------

Commit ``aa763b8`` ran from synthesis to its views, 10:00 to 10:47, and
``signoff run signoff/pe_cluster.toml --record`` gave SIGNOFF PASS with 28
checks. Against run b9:

.. list-table::
   :header-rows: 1

   * - figure
     - b9
     - b10
   * - synthesized cells
     - 60,282
     - 57,886
   * - die (um2)
     - 18,323 (148.2 x 123.7 um)
     - 17,505 (144.7 x 121.0 um)
   * - standard-cell area (um2)
     - 9,136
     - 8,695
   * - setup, func SS (ns)
     - +0.006
     - +0.024
   * - hold, FF (ns)
     - +0.006
     - +0.009
   * - power at the peak workload, typical (mW)
     - 38.81
     - 35.76
   * - static drop, worst rail
     - 0.33%
     - 0.33%

The final utilization is 58.93%. The four-state check failed to compile in
Icarus on this RTL::

   rtl/cluster/lane_window.sv:50: error: Array index expressions must be constant here.
   rtl/cluster/outlier_lane.sv:229: error: A reference to a net or variable (`tap_slot') is not allowed in a constant expression.

``scripts/xcheck.py`` now elaborates those two modules with Yosys before
Icarus reads them (commit ``b7581dd``), and the check passes (502 core
cycles with no unknown control output). Changing the RTL instead would have
needed another run of both levels.

Run t23: the tile on b10's views
--------------------------------

The tile ran from synthesis on b10's views with the bump array and grid of
commit ``be29bef``. Its outline is 594.0 x 189.5 um (112,587 um2, goal
114,000). The tree stage ended at +15.0 ps of setup at SS, and the global
route stage opened at -256.4 ps on the read stream's queue registers
(``u_stream_in/queue_data``) and repaired to +9.2 ps, with no overflow. The
detailed route converged to 0 violations.

The ``eco`` stage stopped three times on its own scripts, each mended and
run again from the routed database:

* ``invalid command name "NULL"`` while buffering slew misses: the second
  net (``drain_return_data[80]``) was looked up by the timer's escaped name
  in the database. The stage now takes each net from the timer itself and
  names each buffer apart (commit ``ebf0ae9``).
* ``DRT-1231`` on ``u_xbar/bank_row[25]$_SDFFE_PN0P_/SE``, with the router's
  Tcl error holding only the message id, so the retry that reroutes that
  cell's nets never ran. The stage now reads the pin from its log (commit
  ``2fffd96``).
* ``FLW-0966``, no cell for that pin: the database holds the name with the
  router's escapes. The stage now looks the name up as written first
  (commit ``6fe85a2``).

On the fourth try the stage ran through. Its repair moved port registers
between clock leaves, buffered two slew misses and added 126 cells, and it
rerouted 269 changed and 471 neighbouring nets. The first route stopped at
``DRT-1231`` again. The second, after the wires of that cell's nets were
destroyed, ran 64 optimization iterations and stayed at 1,737 violations::

   [INFO DRT-0195] Start 64th optimization iteration.
       Completing 100% with 1737 violations.
   ECO: after: slow corner setup WNS -9.4 ps, hold WNS 40.2 ps
   ECO: after: fast corner setup WNS 178.5 ps, hold WNS 10.7 ps
   [ERROR FLW-0964] ECO: 1737 routing violations left (database in 6_1_eco-failed.odb)

Of the 1,737 markers, 797 are shorts and 795 end-of-line keep-outs on M2,
and almost all lie along the south edge between x = 250 and 350 um, in the
band centre where the stream engines, the crossbar and the south pins meet.
The run t21 stage on release 1.2's tile routed clean with fewer edits. The
stage's own setup estimate was -12.3 ps before its repair and -9.4 ps after
it.

A second attempt (commit ``3dc901c``) destroyed the wires of every net that
the markers name and routed again, with each route stopped at 20
iterations. The markers did not move::

   ECO: marker round 1, 1737 violations, 1034 of the 1036 nets that they name rerouted
   ECO: marker round 2, 1737 violations, 1034 of the 1036 nets that they name rerouted

The same count after 1,034 nets were routed anew shows that the markers do
not come from wires that the router kept: they stand against shapes that no
route changes, most likely the pins of the stage's new or moved cells in
the crowded band centre. The run was stopped in the second round. Not done:
the markers' shapes were not examined against the new cells' placement, no
third attempt was made, and the tile has no final database, sign-off or
views in this release.

.. image:: img/pe_cluster_b10_final.png
   :alt: pe_cluster of run b10, routed
