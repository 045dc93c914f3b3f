Partition closure run (run b4)
==============================

This run takes ``pe_cluster`` from synthesis to GDS, its views and a full
sign-off with the closure changes of commit ``cfdba35``: a macro grid over
every SRAM, M6 straps every 2.56 um, repair 20% under the slew limit, a hold
margin of 20 ps, heavier M2 and M3 adjustments at global route, and
``cts_hold_srams.tcl`` for the tree. The RTL is that of commit ``e72fa46``,
whose partition files equal the frozen ones. It ran at 12 threads.

Power grid
----------

Run b3 dropped 30.5 mV on VSS at the lane list SRAM. Its VSS rails met the
grid only where the core's M5 straps crossed them, and with M6 every 10 um
neither M6 strap of VSS crossed the 6 um tall lane list SRAMs. A check at the
floorplan (SRAM power alone, M6 straps as ideal sources, sign-off's
resistances) judged the tie before any placement:

.. list-table::
   :header-rows: 1

   * - SRAM grid
     - M6 pitch of each supply
     - lane list SRAM, VSS (mV at 0.8 mW)
   * - as in b3
     - 10 um
     - no tie (``PSM-0069``, its VSS rails unconnected)
   * - 0.216 um M5 straps every 1.92 um
     - 5 um
     - 0.82
   * - 0.312 um M5 straps every 1.92 um
     - 5 um
     - 0.80
   * - 0.216 um M5 straps every 1.92 um
     - 2.56 um
     - 0.52

The run uses the last row. The current file of that check showed the SRAM's
current spread over all 64 crossings of its rails with the straps, and the
single M6 crossing carried most of it, so a second M6 crossing mattered more
than a wider M5 strap.

Sign-off's ``ir`` check now gives VSS 2.79 mV (0.40%) and VDD 6.65 mV
(0.95%) against 0.5%. Every SRAM tie is far below the limit. The VDD peak sits
at the row ends just west of the north-east lane list SRAMs
(``img/ir_pe_cluster_VDD.png``): the core's M5 VDD strap at x = 128.4 um stops
at the SRAM's halo at y = 101.8 um, so the rails from x = 121 to 128 um and
y = 102 to 119 um are fed from the strap at x = 118.4 um alone, over up to
9.5 um. M5 straps of both supplies along the edge of each macro halo would
end that. The item stays open in ``signoff/pending``.

Clock tree, hold and routing
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - b3
     - b4
   * - flop insertion at SS, min / mean / max (ps), final
     - 293.5 / 328.2 / 371.0 (after the tree)
     - 275.3 / 305.9 / 350.0
   * - hold buffers, tree stage / global route
     - 4,841 / 171
     - 10,624 / 3,040
   * - global route usage, M2 / M3 / M4 / M5 / M6
     - 41.6 / 33.5 / 18.3 / 2.7 / 0.2%
     - 50.4 / 41.2 / 25.5 / 6.7 / 0.9%
   * - routed wire, M5 / M6 (mm)
     - 5.5 / 0.4
     - 15.7 / 1.6
   * - detailed route violations by iteration
     - 16,249, 1,703, 1,002, 16, 0
     - 14,356, 1,473, 800, 12, 0
   * - detailed route time
     - 2 h 18 min at 6 threads
     - 45 min at 12 threads
   * - final layout utilization
     - 60.2%
     - 63.9%

The 20 ps hold margin nearly tripled the hold buffers. As in b3 they sit on
the scan chain hops between flops on different leaves of the tree, and
ordering each chain by leaf remains the way to remove most of them. The
M6 share at global route fell because the closer M6 straps take more of the
layer, not because its wire grew less.

The flow's own report of the routed database (flow SDC, ``scan_en`` and
``test_mode`` free): setup +17.2 ps and hold +34.1 ps at SS, setup +190.9 ps
and hold +12.0 ps at FF.

Sign-off
--------

``signoff run signoff/pe_cluster.toml --record`` ends ``SIGNOFF OPEN`` with 27
checks passing and ``ir`` open. The first run of the same database failed
``electrical`` only because its pending row no longer had a miss beneath it,
so the row was removed. DRC, LVS, equivalence, the RTL proof, gate-level
simulation, crossings, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - figure
     - b3
     - b4
   * - setup / hold slack (ns)
     - +0.017 / +0.004
     - +0.017 / +0.012
   * - pins over the 320 ps slew limit at SS
     - 70 (worst 394 ps)
     - 0
   * - static drop VDD / VSS
     - 2.53% / 4.36%
     - 0.95% / 0.40%
   * - power at the peak workload
     - 38.7 mW
     - 39.0 mW
   * - cell area
     - 9,019 um2
     - 9,647 um2

The scan shift simulation of the final netlist passes on all four chains of
2,697 flops. ``scripts/measure.py`` finds 55.76% utilization after placement,
an outline of 1.198:1 and no SLVT cell.
