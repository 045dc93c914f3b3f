Partition to GDS with stitched chains (run b3)
==============================================

This run takes ``pe_cluster`` from global placement to GDS and its hand-off
views, with the flow of :doc:`pe_cluster_backend_2` and two changes: the scan
chains are stitched by location right after global placement, and each stage
of the flow runs its stock targets one at a time. The RTL is the frozen one
(``7ca2861``), at 6 threads.

Scan chains
-----------

The stitch script made four chains of 2,697 flops each, about 3.2 to 4.2 mm
of wire a chain, and removed the four tie cells on ``scan_out``. No flop was
left without scan and no clock gate or flop needed its enable moved.

Clock tree and hold
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - flop insertion, min / mean / max (ps)
     - 293.5 / 328.2 / 371.0
     - 165.2 / 185.9 / 212.4
   * - setup / hold before repair (ps)
     - -86.4 / -89.8
     - +162.9 / -61.9
   * - setup / hold after repair (ps)
     - -0.5 / +22.2
     - +199.1 / +9.9

Hold repair after the tree inserted 4,841 buffers, against 642 in run b2.
The new misses are the chain hops: 3,260 endpoints failed hold before repair,
most of them ``SI`` pins, where a flop's ``QN`` feeds the next flop of its
chain through a short wire while the two flops sit on different leaves of
the tree. Run b2 had no chains, and each scan input looped back to its own
flop. Ordering each chain by clock leaf as well as by location would remove
most of these buffers.

Routing
-------

Global routing had no overflow on any layer (M2 41.6%, M3 33.5%, M4 18.3%,
M5 2.7%, M6 0.2% of resources). Repair after global routing took setup to
-0.6 ps and added 171 hold buffers. Detailed routing took 2 hours 18 minutes
at 6 threads (19.6 GB):

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 16,249
   * - 1
     - 1,703
   * - 2
     - 1,002
   * - 3
     - 16
   * - 4
     - 0

Iteration 0 left most markers on M2 (5,772 end-of-line keep-out, 1,466
shorts). M5 and M6 carry 5.5 mm and 0.4 mm of the 258 mm of signal wire, so
the global route's layer adjustments leave the upper layers nearly idle while
M2 crowds. Raising the M2 and M3 adjustments would move wire up and shorten
the detailed route, the step that takes most of the run.

Final figures
-------------

The flow's own report after extraction, with the flow's SDC (``scan_en``
and ``test_mode`` free), at each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - slow
     - +13.1
     - +23.7
   * - fast
     - +175.0
     - +3.8

The final layout holds 62,926 standard cells and 1,918 taps besides fill
(10,788 flops, 1,764 clock buffers, 628 clock inverters, 7,323 repair
buffers), 60% of the core against 55.76% after placement. The router reports
no violation. The layout picture is ``img/pe_cluster_final.png``.

The fast-corner hold margin of 3.8 ps is below the 4 to 6 ps that flat timing
takes from a partition, so flat timing at the top may show hold misses
inside the partition.

Sign-off
--------

The full ``signoff run`` of this layout (commit ``7f9a8d2``, with
``--record``) ends ``SIGNOFF OPEN``: 25 checks pass, ``ir`` and
``electrical`` are open and listed in ``signoff/pending``. DRC (39 of 195
windows drawn), LVS, equivalence, the RTL proof, gate-level simulation from
random starts (24 runs), crossings, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - SS
     - +0.017
     - +0.024
   * - func
     - TT
     - +0.246
     - +0.013
   * - func
     - FF
     - +0.353
     - +0.004
   * - shift
     - SS
     - +6.524
     - +0.024
   * - shift
     - TT
     - +6.654
     - +0.013
   * - shift
     - FF
     - +6.715
     - +0.004

Power at the peak workload is 38.7 mW (17.5 mW of it in the SRAMs, 6.3 mW in
the clock). The static drop is 2.53% on VDD (17.7 mV) and 4.36% on VSS
(30.5 mV) against the partition's 0.5%, both at the supply pins of the lane
list SRAM in the north-east corner. The maps (``img/ir_pe_cluster_VDD.png``
and ``img/ir_pe_cluster_VSS.png``, drawn by ``scripts/measure.py``) show the
standard-cell area far below that, so the fix lies in the SRAMs' tie to the
grid rather than in the strap pitch. Seventy pins break the 320 ps slew limit
at SS, worst 394 ps on PE operand inputs of row 0, which a repair on the
routed database should clear.

The first sign-off run of the same layout failed gate-level simulation in
all 24 runs: the RTL assertions of the reduction fired at the first clock
edge, because gate-level runs start every register at random, the
synchronized resets included. The testbench now holds assertions off until
the first reset has acted, and the second run passed.

``scripts/scan_shift.py`` passes every chain of the final netlist (257 bits
checked a chain), and ``scripts/measure.py`` gives 55.76% utilization after
placement (60.2% in the final layout), 1.198:1, 0% SLVT, and register clock
arrivals of 288.8 / 323.9 / 413.0 ps at SS and 165.0 / 185.3 / 260.1 ps at
FF (min / mean / max).
