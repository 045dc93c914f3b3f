Tile to GDS: bank pins on tracks and clear of straps (run t8)
=============================================================

Run t7's global route converged, but its detailed route stopped in the first
pass with DRT-0255 (no path) on nets at one bank. Run t8 rebuilt the tile
from its floorplan with the bank pin columns cleared, and routed with no
violation.

Why run t7 stopped
------------------

Every failing net ended on a pin of ``u_bank4``, and every failing routing
box was the 4 um column between that bank's pin edge and the next VSS strap
(x = 339.15 to 343.14 um). The fakeram's pins are 24 nm squares on M4 at a
0.288 um pitch, inside an M4 obstruction that covers the whole macro, so each
is reached by a short M4 stub out of the edge and a via up. Three things
crowded that stub:

* The banks were placed with ``place_macro -exact`` at y = 1.080 um, which
  puts every pin centre half a track off the M4 grid (pin centres at
  1.140 + 0.288 k um, tracks at 0.012 + 0.048 k um).
* The M5 and M7 straps fell wherever the 9.984 um pitch put them. At
  ``u_bank4`` a VDD strap ran 1.4 um inside the pin edge, and a VSS strap,
  with an M2-to-M5 via stack on every rail, 3.6 um outside it. At another
  bank a strap stood 0.07 um from the pin column.
* Rows ended 2 um from the bank, and ``u_stream_out`` cells, a ``u_reduce``
  register and clock leaf buffers sat 2.1 to 2.5 um from its pins.

Changes in run t8
-----------------

* Each bank takes ``place_macro``'s track snap, which lifts it by 24 nm, so
  that its M4 pins lie on tracks.
* Every bank pin edge stands midway between two straps (2.496 um from each),
  and the pin channel is four strap half pitches, 19.968 um.
* Rows end 5 um from each macro in x (``MACRO_ROWS_HALO_X``), so the pin
  column has no cell within 5 um.
* Neighbouring pairs stand 1.5 um apart back to back, and the centre is
  61.4 um wide (51.4 um of rows), against 48 um in t7.
* The fence of the banks' read registers lies on the site grid. Off the grid,
  legalisation left nine of its registers 30 nm across its side (DPL-0008).

Run t8 changed all three at once, so which of them alone would have been
enough is not known. Two first attempts failed in placement and were dropped. A 3 um placement
blockage beside each pin column made global placement diverge (GPL-0305),
since the placer counted every blockage into the fence region's fixed area
(1,067 um2 in a 475 um2 region). Made after global placement, the blockages
covered the row end caps and failed the placement check (DPL-0004).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - t7
     - t8
   * - register insertion at SS, mean (ps)
     - 688.3
     - 689.7
   * - setup / hold after the tree's repair, SS (ps)
     - -39.3 / +20.1
     - -39.4 / +18.6
   * - hold after the tree's repair, FF (ps)
     - +3.7
     - +6.8
   * - overflowing gcells at extra iterations 5, 10, 15, 20
     - 227, 36, 3, 0 (total overflow)
     - 40, 14, 6, 2 (violations listed), 0 at the end
   * - hold buffers after global route
     - 704
     - 1,260
   * - detailed route
     - DRT-0255 after 9 minutes
     - 0 violations after 46 minutes (13,003, 2,012, 1,216, 62, 0)

After global route the flow's worst setup slack was -53.6 ps, on
``u_cluster0/scan_in[2]``: a scan input that the flow's SDC times at the
functional clock, and which both sign-off modes leave untimed at that rate.
The routed wire is 437,000 um, most of it on M4 (125,000 um), M2 and M3;
M7 carries 3,000 um.

The placed tile misses one floorplan target of its own check
(``scripts/check_floorplan.py npu_tile``): registers on the banks' read data
stand up to 151.4 um from the pins of the bank that feeds them (farthest
``u_xbar/xb_data[65]`` from ``u_bank7``), against 120 um. Each crossbar
register takes data from all eight banks, so with the centre wide enough to
route, the outer banks lie beyond 120 um of the registers on the far side.
The read path's timing is judged by sign-off.

Sign-off of run t8
------------------

The full ``signoff run`` of the routed tile gave these results; the
partitions enter through their run b3 views. The first run ended SIGNOFF
FAIL, because its misses were not yet listed in ``signoff/pending``. With
them listed, a second full run of the same database ended SIGNOFF OPEN (22
passed; open: equiv, rtl, ir, slack, clocks, electrical, and levels for the
partition's own OPEN). Both runs wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, grid, crossings, bench, macros, parasitics, corners, coverage, gatesim, power, exceptions, constrained, sdc, routing, lvs, drc (240 of 1,200 windows), mutants, goals
     - pass
   * - slack
     - func SS setup -0.025 ns (5 of 9,588 endpoints), output setup -0.008 ns
       (8 ``wr_data`` ports), FF hold -0.010 ns in func and shift (10
       endpoints); TT and the other items pass
   * - electrical
     - 120 pins over 320 ps at SS (worst 439 ps, crossbar outputs), 8 at TT
       and 7 at FF just over; ``scan_in[0]`` to ``[3]`` with no port buffer
   * - clocks
     - port registers up to 60.0 ps from their mean at SS (limit 46.85 ps);
       clock slew 73 ps at TT on three register port flops (limit 60 ps)
   * - equiv
     - registers and outputs equal; the 16 partition ``scan_in`` pins differ
       (rewired by stitching)
   * - rtl
     - 956 ``u_reduce`` registers flagged; the flops' names are off by the
       constant lanes that synthesis removed (see below)
   * - ir
     - VDD 4.71%, VSS 5.69% (limit 1.9%)
   * - power
     - 194 mW at the peak workload (each partition at its own 38.7 mW)

Sign-off's own slack agreed with the flow's timing of the same database to
0.1 ps once the functional case analysis was applied (``eco.tcl``'s report
before its edits: setup -25.5 ps at SS, hold -10.2 ps at FF, 120 slew
violations).

The ``rtl`` failure is one of naming. The RTL reads ``tree_carry`` and
``partial`` as unpacked arrays, which Yosys takes as memories, and
``opt_mem`` removes their constant-0 bit lanes (``removing const-0 lane 0``).
The flow's renaming then names each flop by its place in the narrowed word,
so flop ``tree_carry[0][0]`` holds RTL bit ``tree_carry[0][1]``, and the
check, which pairs flops with RTL bits by name, sees 124 ``tree_carry`` and
512 ``partial`` flops with other next states, and the ``sum`` and
``product`` registers that read them. The RTL and the synthesized
``reduce_tree`` ran side by side in Verilator on random traffic for 20,000
cycles: every flop equalled one RTL bit in every cycle and every output
matched. Declaring the two arrays packed keeps the lanes and the names.

Flat timing across both levels (``scripts/flat_timing.py``, both netlists
and their sign-off SPEF) gave, at the SS and FF corners:

::

   flat_timing: mode   corner  setup WNS  setup TNS  failing  hold WNS  hold THS  failing unconstrained
   flat_timing: func   slow       -0.078     -6.257      139    -0.001    -0.001        1             0
   flat_timing: func   fast        0.128      0.000        0    -0.027    -2.174      180             0
   flat_timing: shift  slow        0.863      0.000        0    -0.001    -0.001        1             0
   flat_timing: shift  fast        0.900      0.000        0    -0.027    -2.174      180             0

The worst flat setup path ends at the ``wr_data`` output ports, whose budget
refers to the registers' mean arrival. Flat, that arrival includes each
partition's own tree, where the views give one figure.

Other checks of the project on run t8: the scan shift simulation passed all
8 chains on the final netlist (chains 0 to 3 with 10,788 flops through the
four partitions each); ``scripts/measure.py`` found the partition channels at
4.32 um, no SLVT cell, ``core_clk`` registers at 761.1 ps mean at SS
(partition pins 375.9 ps), ``cfg_clk`` at 701.4 ps, and drew the IR maps.

ECO rounds 1 and 2 (failed)
---------------------------

``flow/lib/eco.tcl`` with ``flow/npu_tile/eco_edits.tcl`` ran on the routed
database in a scratch copy: functional case analysis, extraction, then port
buffers on ``scan_in[0]`` to ``[3]``, a larger ``cfg_clk`` leaf buffer,
``repair_design`` with 15% slew margin, setup repair with 5 ps and hold
repair with 15 ps of margin. The edits met their targets at the extracted
parasitics (setup -25.5 to +5.2 ps, slew violations 120 to 0, 959 hold
buffers, most on scan inputs), and 2,210 nets lost their wires. The
incremental detailed route then reported 556,903 violations at 30% of its
first pass and stopped advancing, and the round was stopped after 15
minutes.

Round 2 moved the extraction into a session of its own
(``flow/lib/eco_extract.tcl``), gave the router the flow's via-in-pin
settings, and ran as the flow's ``eco`` stage on the tile. Its first pass now
ended at 5,299 violations and its second at 486, as a fresh route does, so
extracting in the routing session had caused round 1's failure. The third
pass then stopped:

::

   [ERROR DRT-1231] Pin u_reduce/column_two\[3\]\[1\]$_SDFF_PN0_/SI does not have access point

That pin's net was not among the 2,210 rerouted ones. The next round
destroys the wires of such nets too and routes again. Until an ECO round
routes clean, no level sets ``ECO_TCL``, and run t8's database stands.
