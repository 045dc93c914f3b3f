Partition hold cells (runs b8a, b8b, b8, t20 and t21)
=====================================================

Release 1.1's partition (run b7) holds 13,649 hold buffers, 19% of its 71,562
standard cells: 10,624 from the clock tree stage and 3,025 from the global
route, all ``BUFx2_ASAP7_75t_R``, with 0 in the Resized column of both hold
tables. Runs b8a, b8b and b8 keep run b7's synthesis and placement (``3_place`` is
unchanged, so the tile keeps its floorplan and placement) and run again from
the clock tree stage at 12 threads.

Hold buffers of run b7
----------------------

``scripts/hold_cells.py`` on run b7's routed database (FF, mode shift,
``6_final.spef``; power from sign-off's instance table at TT on the peak
workload, shares of 39.06 mW and of 0.564 mW leakage):

.. list-table::
   :header-rows: 1

   * - class (pin delayed)
     - cells
     - area um2
     - % of cell area
     - % of power
     - % of leakage
   * - scan hop (SI fed from a QN)
     - 11,471
     - 836.2
     - 8.67
     - 0.94
     - 0.16
   * - scan hop and functional pins of one QN net
     - 1,501
     - 109.4
     - 1.13
     - 0.10
     - 0.02
   * - scan port
     - 18
     - 1.3
     - 0.01
     - 0.00
     - 0.00
   * - SRAM input
     - 142 (and 12 shared with an inside path)
     - 10.4
     - 0.11
     - 0.06
     - 0.00
   * - from an input port
     - 213
     - 15.5
     - 0.16
     - 0.02
     - 0.00
   * - inside, register to register
     - 292
     - 21.3
     - 0.22
     - 0.04
     - 0.00
   * - all
     - 13,649
     - 995.0
     - 10.32
     - 1.17
     - 0.19

Of the 10,784 scan hops, 4,582 stay on one clock leaf and carry 0.83 buffers
each; 6,202 cross leaves and carry 1.48 each. The 1,308 hops whose capture
flop is clocked more than 5 ps after the launch flop (late arrivals at FF)
carry 3,651 buffers, up to 4.07 a hop above 20 ps. Sampled hops without a
buffer read +24.5 to +26.3 ps of hold slack at sign-off (SI hold time 4.9 to
5.2 ps, clock to QN 37 to 39 ps), so the 20 ps margin alone put about one
buffer on most hops.

Flat loss by class
------------------

Partition b7 alone against the tile t19 flat, both on sign-off's extraction,
one corner a session, hold loss = alone slack minus flat slack at each
endpoint (FF; mode shift gives the same figures):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints per copy
     - worst loss (ps)
     - worst flat slack (ps)
   * - inside
     - 11,116
     - 0.03
     - 15.02
   * - scan hop
     - 10,784
     - 0.03
     - 14.58
   * - from an input port
     - 97
     - 6.02 (``xb_tag``, ``u_cluster0``)
     - 19.68
   * - to an output port
     - 136 to 137
     - 64.83 (``col_data``, ``u_cluster2``)
     - 1.01

Paths inside lose nothing: every register clock pin of a copy moves by the
same 126.6 ps early and 143.3 ps late, and the trunk's 16.6 ps of derate comes
back as common path pessimism for every path that splits below the
partition's clock pin. Port paths get no such credit, since the trunk and the
tile's tree split at the tile's ``core_clk`` port. The crossbar inputs lose
6.0 ps because the tile's crossbar registers launch 28.2 ps before the
partition's reference register. The column outputs lose up to 64.8 ps from
the tile's later capture registers and the trunk's derate; the tile's hold
repair covers them on the partition's views, and flat timing passed there by
1.01 ps. The "4 to 6 ps" of the earlier records was not a measurement of this
design. The sessions are a probe outside the repository (``sta`` on the
views and sign-off's parasitics); their endpoint slacks alone equal
sign-off's within 0.1 ps.

What changed
------------

* The clock tree stage orders each chain again on the built tree
  (``flow/lib/scan_order.tcl``), before hold repair: the chain keeps its
  flops and ports, the leaves go from the latest fast-corner arrival to the
  earliest in bands of 2 ps, nearest leaf and nearest flop first, and the
  chain's first and last units stay at its ends beside the scan ports.
* Hold repair at the clock tree and global route stages may use
  ``HB1xp67`` and ``HB2xp67`` (RVT), which ``flow/lib/delay_cells.tcl``
  frees in those sessions only.
* ``HOLD_SLACK_MARGIN`` is 15 ps instead of 20, and the flow's own
  constraints (``flow/pe_cluster/hold_budgets.sdc``, read after the level's
  SDC from the clock tree on) make the crossbar inputs' hold budget 6 ps
  harder. ``pe_cluster.sdc``, sign-off's configuration and the views'
  constraints are unchanged.

Trials
------

Run b8a (margin 8, HB1 to HB4, chain ends free) reached the global route:
483 hold buffers at the clock tree stage and 27 at global route, all
``HB4xp67``, hold +8.1 ps at FF and setup +0.16 ps on the global route.

Run b8b (margin 10, HB1 to HB4, chain ends free) went to
views: 643 + 23 hold buffers, all ``HB4xp67``, 0 routing violations, and
+2.4 ps of hold at FF at sign-off (``--only timing``), so routing took 7.6 ps
of the margin. Flat timing of its netlist with run t19's tile missed setup at
SS by 94 ps on ``scan_out[3]`` and by 91 ps from ``scan_in[0]``: a chain's
first and last flops, which stitching had put beside the scan pins, had moved
to the leaves with the latest and earliest arrivals. It also missed by 61 ps
from ``u_seq/seq_tap[1]`` into ``u_cluster3``, where an ``HB4xp67`` at the
partition input took 300 ps at SS behind a 650 ps edge; at FF that cell adds
about 40 ps where a few were missing. The tile's clock tree stage on these
views (trial t20a) ended at -119 ps of setup on ``scan_out[3]``. The chain
ends and the HB3/HB4 bar came from these two findings, the 15 ps margin from
the drift. An ``eco`` stage on the partition (hold repair at 7 ps on the
extracted wires) found 3 endpoints to repair, but its detailed route ran
longer than 25 minutes and was stopped; the margin was raised instead.

Run b8
------

::

   Scan order: chain 0, 2697 flops, 329 leaves, hops between leaves 1854 -> 330, of them capture over 5 ps later 544 -> 2, flop-to-flop distance 3386 -> 6376 um
   Scan order: chain 3, 2697 flops, 305 leaves, hops between leaves 1132 -> 306, of them capture over 5 ps later 100 -> 2, flop-to-flop distance 4313 -> 5936 um
   [INFO RSZ-0032] Inserted 1467 hold buffers.    (clock tree stage)
   [INFO RSZ-0032] Inserted 59 hold buffers.      (global route)

The route ended with 0 violations in 32 minutes. Sign-off (``signoff run
--record``, 2026-12-24) ends SIGNOFF PASS with 28 checks. Its worst hold at
FF, +3.4 ps in both modes, is the scan hop into the kept last flop of chain 0
(``g_row[0].g_column[0]`` ``live_weight[4]``, launched from row 3), where
routing took 11.6 ps of the 15 ps margin; the next endpoint reads +9.0 ps.

.. list-table:: Partition before and after (sign-off figures; power at TT on the peak workload)
   :header-rows: 1

   * - figure
     - b7 (release 1.1)
     - b8
   * - hold buffers (clock tree + global route)
     - 13,649 (10,624 + 3,025), 995.0 um2
     - 1,526 (1,467 + 59), 111.2 um2
   * - of them on scan hops (with shared nets)
     - 12,972
     - 894
   * - hold buffer cells
     - ``BUFx2`` 13,649
     - ``HB2xp67`` 1,498, ``BUFx2`` 26, ``HB1xp67`` 2
   * - standard cells, synthesized / final
     - 57,352 / 71,562
     - 57,352 / 59,446
   * - final utilization
     - 63.86%
     - 58.70%
   * - cell area
     - 9,645.4 um2
     - 8,762.1 um2
   * - power / leakage
     - 39.06 mW / 0.564 mW
     - 38.69 mW / 0.563 mW
   * - scan hops on one leaf / between leaves
     - 4,582 / 6,202
     - 9,433 / 1,351
   * - scan wire, flop to flop (Manhattan)
     - 15,633 um
     - 25,193 um
   * - scan wire, routed (scan-only nets + QN nets)
     - 12,408 + 30,646 um
     - 2,401 + 44,277 um
   * - setup / hold at sign-off
     - +0.017 / +0.013 ns
     - +0.013 / +0.003 ns
   * - static drop
     - 0.24% VDD, 0.33% VSS
     - 0.24% VDD, 0.33% VSS

The hold cells are cut to 11% of run b7's in count and in area, and those on
scan hops by 93%. The chains grew by 9,560 um of flop-to-flop distance.
Sign-off's worst hold, +3.4 ps, stands above the 0.03 ps that scan hops lose
flat but below the 6.0 ps of the crossbar inputs, whose own worst is higher;
read as one figure against the largest flat loss it is missed by 2.6 ps after
three attempts (margins 10 and 15 ps, and a repair on the extracted wires
that was stopped).

The layout picture of run b8's routed partition is
``img/pe_cluster_b8_final.png`` (``flow/layout_image.py`` on ``6_final.odb``).

Flat timing of run b8 (sign-off's netlist and extraction) with run t19's tile
(``scripts/flat_timing.py --top-out`` on release 1.1's tile sign-off), before
the tile runs on the new views:

::

   flat_timing: mode   corner  setup WNS  setup TNS  failing  hold WNS  hold THS  failing unconstrained
   flat_timing: func   slow       -0.001     -0.001        1     0.010     0.000        0             0
   flat_timing: func   fast        0.195      0.000        0     0.001     0.000        0             0
   flat_timing: shift  slow        0.851      0.000        0     0.010     0.000        0             0
   flat_timing: shift  fast        0.896      0.000        0     0.001     0.000        0             0

Hold stays as in release 1.1 (+0.001 ns at FF). The one setup miss, -0.7 ps
from ``scan_in[2]`` to ``u_cluster0/rst_q`` in mode func, is a tile path that
run t19 laid out against run b7's views; the tile's run on run b8's views
repairs against the new timing.

Tile on run b8's views (run t20)
--------------------------------

Run t20 takes the tile from its clock tree stage on run b8's views with the
aims from run t18's rises, its chains ordered on the tree and HB1/HB2 free in
hold repair; its hold margin stays 20 ps.

::

   Clock: core_clk registers at 281.7 ps on branch clknet_0_core_clk, partitions' registers up to 529.5 ps, aim 444.5 ps
   Scan order: chain 4, 1365 flops, 142 leaves, hops between leaves 599 -> 144, of them capture over 5 ps later 34 -> 2, flop-to-flop distance 3387 -> 4071 um
   [INFO RSZ-0032] Inserted 2392 hold buffers.   (clock tree stage; run t19: 3,709)
   [INFO RSZ-0032] Inserted 93 hold buffers.     (global route; run t19: 814)

The global route's ``RSZ-0032`` line counts only the last of its hold
repair's three passes (its table's buffer column starts again at each):
the database holds 238 hold buffers from that stage (``hold12910`` to
``hold13151``), so run t20 took 2,392 + 238.

The clock tree stage ended at -10.3 ps of setup on ``scan_out[2]`` and the
global route at +15.0 ps (its 15 ps margin) and +20.0 ps of hold at FF. The
first detailed route stopped at once on ``DRT-0222`` (pin not visited by any
guide) at seven buffers, such as ``wire8770``, whose outputs drove nothing:
placement's repair had put them on scan hops, and the scan order had taken
the scan inputs off them. The tile's global route stage now removes buffers
without loads first (27 in run t20); the partition had none. Run b7's tile
classification (run t19: 4,530 hold buffers, 2,577 on scan hops and 564 on
hops shared with functional pins) is in ``scripts/hold_cells.py``'s output
and is not repeated here. The second detailed route ended with 0 violations
in 28 minutes; its ``eco`` stage, GDS and views followed (below); its sign-off had not run
when this was written.

The ``eco`` stage of run t20 measured the clocks on the extracted wires
before its edits:

::

   ECO: clocks before levelling: core_clk registers 494.6 ps, partitions' flops 504.3 ps (+9.7), cfg_clk registers 491.8 ps (-2.8), u_cluster0 +8.5, u_cluster1 +9.4, u_cluster2 +12.2, u_cluster3 +8.6
   ECO: clocks after levelling: core_clk registers 503.7 ps, partitions' flops 504.3 ps (+0.6), cfg_clk registers 499.6 ps (-4.1), u_cluster0 -0.6, u_cluster1 +0.3, u_cluster2 +3.1, u_cluster3 -0.5
   ECO: 4 cells added

With the aims from run t18's rises the partitions' flops stood 9.7 ps from the
tile's registers before levelling (run t18: -44.1 ps) and ``cfg_clk`` -2.8 ps
(run t18: +21.3 ps), so the levelling trims the register branch's delay
buffers instead of adding one of about 35 ps at each partition pin. These are
the ``eco`` stage's own figures; ``scripts/measure.py`` has not run on run t20.

After its edits the ``eco`` stage read setup +8.2 ps at SS and hold +15.6 ps
at FF on the extracted wires (``ECO: after`` lines). Run t20's GDS and views
were written at 16:01. Sign-off's timing checks alone (``--only timing``) then
read setup -2.5 ps at SS at one endpoint (``wr_ready`` to
``u_stream_out/credit[2]``), two pins of ``u_stream_out`` at 324.9 ps of slew
against 320 ps, and hold +15.6 ps at FF. The full sign-off, flat timing and
``scripts/measure.py`` have not run on run t20.

Tile eco stage again (run t21)
------------------------------

Both misses of run t20 came from its ``eco`` stage:

* The stage timed the port budgets against the reference register that the
  written SDC names (``u_reduce/result_half[3][1]``, chosen by
  ``at_mean_arrival`` at the clock tree stage), 488.8 ps at SS after
  levelling. Sign-off picks the register nearest the mean on the final
  layout (``u_reduce/sum[1][5]``, 504.0 ps), so the input paths had 15 ps
  less than the stage saw. A probe on run t20's final database with
  sign-off's parasitics read +8.2 ps with the written SDC and -2.3 ps once
  the SDC was read again (sign-off: -2.5 ps).
* ``repair_design`` estimates the nets that it edits without wires
  (``EST-0027``) and left one net over the slew limit: a scan flop's QN
  (``SDFHx1``) driving 21 fF of wire to two gates 40 um away.

The ``eco`` stage (``flow/npu_tile/eco_edits.tcl``) now reads the level's
SDC and ``func.sdc`` again after levelling and the port moves, as the clock
tree stage does, and after ``repair_design`` puts a buffer beside the driver
of each net that still has a pin over its slew limit on the extracted wires,
for the loads more than 10 um away. Run t21 is run t20's route taken again
from the ``eco`` stage:

::

   ECO: slew miss on u_stream_out/_0259_, 2 loads beyond 10 um now behind eco_slew
   ECO: after: 0 slew and 0 capacitance violations
   ECO: after: slow corner setup WNS 8.0 ps, hold WNS 38.7 ps
   ECO: after: fast corner setup WNS 203.9 ps, hold WNS 15.5 ps

Its setup repair started at -2.6 ps on ``u_stream_out/credit[2]`` and ended
at +9.3 ps with 8 cells resized, before the reroute.

Sign-off (``signoff run --record``, 2026-12-24) ends SIGNOFF PASS with 29
checks: setup +0.008 ns (func SS), hold +0.015 ns (FF), worst slew 272.7 ps
against 320, port-register spread 33.7 ps (at most 46.85), clock slew 32.6
ps at TT (at most 60), static drop 0.99% VDD and 1.37% VSS, DRC and LVS
pass. Flat timing (``scripts/flat_timing.py --top-out``) on run b8 and run
t21:

::

   flat_timing: mode   corner  setup WNS  setup TNS  failing  hold WNS  hold THS  failing unconstrained
   flat_timing: func   slow        0.008      0.000        0     0.002     0.000        0             0
   flat_timing: func   fast        0.215      0.000        0     0.003     0.000        0             0
   flat_timing: shift  slow        0.840      0.000        0     0.002     0.000        0             0
   flat_timing: shift  fast        0.892      0.000        0     0.003     0.000        0             0

``scripts/measure.py`` on run t21: the tile's registers at 504.0 ps mean
insertion at SS (at most 650), the partitions' flops +0.6 ps from them
(within 15) and ``cfg_clk`` -4.3 ps (within 20). ``scripts/scan_shift.py``
passes all 8 chains on the final netlists, and ``scripts/check_floorplan.py``
passes. The layout picture is ``img/npu_tile_final.png``.

``scripts/hold_cells.py`` on run t21 (FF, mode shift; power shares of the
instance table's 14.43 mW of standard cells, since the partitions and SRAMs
are not cells of this level):

::

   scan hop                   1,765  128.7 um2
   scan port                      9    0.6
   SRAM input                     6    0.4
   from input port              343   25.0
   inside                        67    4.9
   mixed (inside + scan hop)    443   32.3
   all hold buffers           2,633  191.9 um2, 3.93% of cell area, 1.17% of cell power
   hold buffer cells: HB2xp67 2,627, BUFx2 5, HB1xp67 1
   hops within a leaf 3,841 (0.49 buffers each), between leaves 455 (0.69 each)

The tile's cells added after synthesis, by ``scripts/hold_cells.py`` (cells
of the final layout that the synthesized netlist does not hold; taps, fill,
decap and edge cells left out). Run t19's net growth of 7,915 cells (30,150
synthesized, 38,065 final) is 11,249 added cells less 3,334 synthesized
cells that repair removed or replaced; area shares are of each run's cell
area:

.. list-table::
   :header-rows: 1

   * - class
     - t19 cells
     - t19 area
     - t21 cells
     - t21 area
   * - clock tree
     - 862
     - 133.4 um2 (2.64%)
     - 852
     - 132.1 um2 (2.71%)
   * - hold buffers
     - 4,530
     - 330.2 um2 (6.54%)
     - 2,633
     - 191.9 um2 (3.93%)
   * - setup and design repair
     - 5,854
     - 572.3 um2 (11.34%)
     - 5,904
     - 543.7 um2 (11.14%)
   * - other
     - 3
     - 0.1 um2
     - 4
     - 0.2 um2
   * - all added cells
     - 11,249
     - 1,036.0 um2 (20.52%)
     - 9,393
     - 868.0 um2 (17.79%)

Run t19's hold buffers by class: scan hop 2,577, scan port 19, SRAM input
179, from input port 767, inside 419, SRAM input and inside 5, inside and
scan hop 564.

.. list-table:: Tile before and after (sign-off figures; power at TT on the peak workload)
   :header-rows: 1

   * - figure
     - t19 (release 1.1)
     - t21
   * - hold buffers (clock tree + global route + ``eco``)
     - 4,530 (3,709 + 814 + 7), 330.2 um2
     - 2,633 (2,392 + 238 + 3), 191.9 um2
   * - of them on scan hops (with shared nets)
     - 3,141
     - 2,208
   * - hold buffer cells
     - ``BUFx2`` 4,530
     - ``HB2xp67`` 2,627, ``BUFx2`` 5, ``HB1xp67`` 1
   * - standard cells, synthesized / final
     - 30,150 / 38,065
     - 30,150 / 36,209
   * - final utilization
     - 72.90%
     - 72.75%
   * - cell area
     - 5,048.2 um2
     - 4,880.0 um2
   * - power / leakage (each partition at its own run's figure)
     - 194.94 mW / 1.053 mW
     - 193.21 mW / 1.052 mW
   * - scan hops on one leaf / between leaves
     - 2,373 / 1,923
     - 3,841 / 455
   * - scan wire, flop to flop (Manhattan)
     - 9,547 um
     - 12,077 um
   * - scan wire, routed (scan-only nets + QN nets)
     - 8,669 + 33,520 um
     - 7,957 + 34,940 um
   * - setup / hold at sign-off
     - +0.005 / +0.015 ns
     - +0.008 / +0.015 ns
   * - flat setup / hold (both levels)
     - +0.005 / +0.001 ns (b7 with t19)
     - +0.008 / +0.002 ns (b8 with t21)
   * - static drop
     - 0.99% VDD, 1.42% VSS
     - 0.99% VDD, 1.37% VSS

The tile's utilization counts the SRAM macros' area, so the 1,854 fewer
cells move it by only 0.15 points.
