Tile closure run (run t9)
=========================

This run takes ``npu_tile`` from synthesis to GDS, its views and a full
sign-off with the closure changes of commit ``f5d62af`` and the RTL revision
of commit ``e72fa46``: an M8 and M9 mesh, 1.2 um M7 straps and bank straps,
port-register balancing after the tree, 30% slew margin, a 20 ps hold
margin, and ``scan_en`` timed at the shift rate. The partitions enter
through the views of run b4. It ran at 12 threads: tree 12.6 min, global
route 12.6 min, detailed route 30.3 min (14,106, 2,349, 1,563, 131, 57, 22,
22, 0 violations).

Scan enable in the flow
-----------------------

Run t8's flow timed ``scan_en`` at the core clock, which neither sign-off
mode asks for. The floorplan script now gives its paths seven core clock
periods for setup and keeps hold on the launching edge. The first attempt
of the tree stage stopped with ``RSZ-0060`` after 7,016 hold buffers: for the
``cfg_clk`` registers of chain 7 the pair counted setup in ``cfg_clk``
cycles and hold in ``core_clk`` cycles, which put their hold check 5.4 ns
late (``u_cfg_reset/stage`` SE at -5,648 ps). ``clock.tcl`` now adds a pair
that counts both in ``cfg_clk`` cycles, and the hold before repair fell to
-106.9 ps.

Power grid
----------

A check at the floorplan (partitions at 38.7 mW, banks at 3 mW, band logic
left out, sign-off's resistances and feed points) judged the mesh: VDD
7.73 mV and VSS 10.1 mV with 0.544 um M7, 7.05 and 9.09 mV with 1.2 um M7.
pdngen dropped M8 and M9 straps that stood 1.2 um apart, and refused 2.5 um
M8 (``PDN-0107``, 2 um limit), so the straps are 1.8 um at 4 um pitch under
the pads and 5 um alternation in M8.

Sign-off's current file shows each partition's current entering the top
grid over its M6 pins at about 1,100 of the 3,060 via sites over
``u_cluster0`` (the largest 0.57 mA), so the solver spreads a hardened
block's current over its pins and no own measurement is needed. The worst
points moved from the partitions (t8) to the band's centre near the south
edge, where the band keeps M5 and M6 straps every 10 um under the mesh and
the nearest VSS bump row is 40 um away.

Clock tree
----------

After the tree, ``port_clocks.tcl`` measures the port registers on a global
route and moves, splits or upsizes their leaves:

::

   Clock: before port balancing, core_clk at the slow corner, register mean 701.5 ps, 663 port registers mean 714.2, min 676.0 (-25.5), max 733.4 (+31.9) ps, worst leaf slew 87.4 ps
   Clock: after port balancing, core_clk at the slow corner, register mean 702.5 ps, 663 port registers mean 714.3, min 676.0 (-26.5), max 723.3 (+20.9) ps, worst leaf slew 35.1 ps

Register insertion stays near 700 ps at SS. On sign-off's parasitics,
``scripts/measure.py`` finds the top's ``core_clk`` registers at 734.5 ps mean
and the partitions' clock pins at 348.9 ps mean, and the partition's own
flops sit 328.9 ps behind its pin (run b4), so the 43,152 partition flops
arrive about 56 ps before the top's registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - t8
     - t9
   * - setup, func SS (ns)
     - -0.025 (5 endpoints)
     - -0.045 (29 endpoints, ``wr_ready`` to ``u_stream_out/done``)
   * - output setup, func SS (ns)
     - -0.008 (8 ``wr_data`` ports)
     - -0.029 (16 ``wr_data`` ports)
   * - hold, FF, func and shift (ns)
     - -0.010 (10 endpoints)
     - -0.001 (1 endpoint)
   * - pins over 320 ps at SS
     - 120 (worst 439 ps)
     - 18 (worst 425 ps, inside ``u_stream_out``)
   * - port registers from their mean, clock slew at TT
     - 60.0 ps, 73 ps (fail)
     - pass
   * - static drop VDD / VSS
     - 4.71% / 5.69%
     - 2.34% / 2.23%
   * - ``equiv``, ``rtl``
     - fail on names
     - pass
   * - flat setup, func SS (ns)
     - -0.078 (139 endpoints)
     - -0.097 (152 endpoints, ``wr_data`` ports)
   * - flat hold, FF (ns)
     - -0.027 (180 endpoints)
     - -0.026 func, -0.030 shift (136 and 170 endpoints, input ports
       ``rd_data`` and ``scan_in`` into top registers)
   * - bank read reach (``check_floorplan.py``)
     - 151.4 um
     - 154.1 um

Flat timing now fails only on port paths of the top. Its budgets count
from the mean clock arrival of every register of the flat design, which the
43,152 partition flops set, while the top's port registers sit later, and
each such path pays the 5% derate on about 690 ps of insertion. The hold
misses inside the partition that t8 showed are gone with b4's 20 ps margin.
Cutting the tile's insertion (the tree builder's 17 delay buffers ahead of
the register tree, or a trunk to the four partition clock pins), and
balancing the top's registers to the partitions' measured mean rather than
the midpoint of their views, are the next steps.

Sign-off of the routed database
-------------------------------

The full ``signoff run`` of the routed tile ended ``SIGNOFF FAIL`` with 23
checks passing. Open: slack, electrical, ir and levels (the partition's
own ir). It failed two checks:

- ``crossings``: with ``scan_en`` now free in mode shift, each reset
  synchronizer's first stage also takes its scan input, so the reset pins
  had no entry in that mode. ``signoff/npu_tile.toml`` now lists them for
  mode shift with scheme ``other``.
- ``drc``: ``M7.W.2`` (113 markers in the 240 windows drawn) because the
  1.2 um M7 straps exceed the 0.64 um width limit of M7, and ``M4.W.3``
  (805 markers) on M4 at the SRAMs of the partition copies (first at
  x = 142 to 145 um, y = 147.5 um, inside ``u_cluster0``), which the
  partition's own sample of windows did not draw. Both need a new route
  of the levels and stay open in ``signoff/pending``.

The scan shift simulation passes all eight chains on the final netlist,
and ``scripts/check_floorplan.py npu_tile`` passes with the bound of DR-15.

ECO round
---------

The ``eco`` stage (``eco_extract.tcl``, ``eco.tcl`` and
``npu_tile/eco_edits.tcl``) ran on a copy of the routed database with the
same scripts. It added 83 cells, rerouted 200 changed nets and, newly, the
386 nets of the cells beside them, and its detailed route converged
(1,798, 301, 250, 6, 0 violations) in 25 minutes, with no ``DRT-1231``:

::

   ECO: before: 18 slew and 0 capacitance violations
   ECO: before: slow corner setup WNS -50.1 ps, hold WNS 33.9 ps
   ECO: before: fast corner setup WNS 123.2 ps, hold WNS -1.0 ps
   ECO: after: 0 slew and 0 capacitance violations
   ECO: after: slow corner setup WNS -28.2 ps, hold WNS 33.9 ps
   ECO: after: fast corner setup WNS 153.0 ps, hold WNS 12.7 ps

Its own figures met their targets, and sign-off's slack and electrical
checks on the repaired copy passed electrical and hold, with setup at
-0.023 ns (2 endpoints, ``scan_in[3]`` into ``u_cluster0``, which the
partition's view times at the core clock) and output setup at -0.007 ns.
The full sign-off of the copy then failed ``routing`` and ``lvs``:

::

   FAIL  lvs          6 of 7 items passed, 729 s
           fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 276.456 23.877 um, ...
   FAIL  routing      5 of 20 items passed, 741 s
           fail rules/Corner_Spacing/M3: 3621 in .../routing/violations.txt: bank_ce[5] and u_bank6/u_ram/net5508 at 363.159 47.652 um, ...

Corner spacing markers on M2 to M6 (5,207 in all) stand on nets that the
round did not touch, such as ``bank_rdata``, although the incremental
detailed route reported none, so the round changed more of the layout than
it rerouted. The run was stopped there. The ``eco`` stage stays disabled,
and the routed database of run t9 stands.
