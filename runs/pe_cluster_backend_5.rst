Partition closure run (run b5)
==============================

This run takes ``pe_cluster`` from placement to GDS, its views and a full
sign-off with two grid changes of commit ``50d59db`` over run b4: M5 straps of
each supply every 5 um instead of 10 um, and one row of cuts in each via
between an SRAM's M4 rails and its M5 straps, with the via's M4 shape cut to
0.072 um (``flow/lib/pdn_vias.tcl``). Synthesis, floorplan outline and every
other setting are those of run b4. It ran at 12 threads.

Why
---

* The tile of run t9 drew 805 ``M4.W.3`` markers (M4 height an even multiple
  of its 0.024 um minimum) inside the partition copies, at the SRAMs. The
  partition's GDS showed the cause: each ``via4_5_216_96_2_1`` between an SRAM's
  0.096 um M4 rail and an SRAM strap drew M4 at the rail's full 0.096 um.
  ``add_pdn_connect -max_rows 1`` still drew 0.096 um, because the generator
  fills the crossing with its bottom enclosure, and a tech via array
  (``-fixed_vias VIA45``) did the same. Setting the generated via's bottom
  enclosure to 0.024 um after ``pdngen`` gives 0.072 um, three times the
  minimum; ``V4.M4.EN.1`` asks for 11 nm on two opposite sides.
* Run b4 dropped 0.95% on VDD at row ends 9.5 um from their only M5 strap.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - b4
     - b5
   * - global route usage, M2 / M3 / M4 / M5 / M6
     - 50.4 / 41.2 / 25.5 / 6.7 / 0.9%
     - 50.4 / 41.2 / 25.5 / 6.7 / 0.9%
   * - M5 resource at global route (after the grid)
     - not recorded
     - 443,110 of 591,405 (75%)
   * - detailed route violations by iteration
     - 14,356, 1,473, 800, 12, 0
     - 15,304, 1,710, 842, 25, 6, 6, 0
   * - detailed route time at 12 threads
     - 45 min
     - 38 min 45 s
   * - setup / hold slack, sign-off (ns)
     - +0.017 / +0.012
     - +0.015 / +0.013
   * - pins over the 320 ps slew limit
     - 0
     - 0 (worst 249 ps)
   * - static drop VDD / VSS
     - 0.95% / 0.40%
     - 0.56% / 0.33%
   * - power at the peak workload (TT)
     - 39.0 mW
     - 39.06 mW
   * - register clock arrival behind the pin, mean at SS (views, no
       driving cell)
     - not written
     - 303.3 ps (270.6 to 369.9)

Sign-off
--------

``signoff run signoff/pe_cluster.toml`` ends ``SIGNOFF OPEN pe_cluster (not
signed off): 28 passed; open: ir``. DRC (258 rules), LVS, equivalence, the
RTL proof, gate-level simulation, crossings, coverage, mutants, slack,
electrical and clocks pass.

::

   fail drop/VDD: 0.55843 % (at most 0.5), 3.91 mV at clkbuf_leaf_7_core_clk_regs (133.542, 94.23)
   pass drop/VSS: 0.33243 % (at most 0.5), 2.33 mV at g_lane[0].u_lane/u_list/u_ram (137.189, 116.976)

The VDD peak sits at a clock leaf buffer 2.5 um west of the store SRAM's
halo. Its rails reach the M5 VDD strap at x = 131.0 um from one side, because
the next VDD strap, at 136.0 um, stops at the halo. This is the third attempt
at the partition's drop (b3 2.53%, b4 0.95%, b5 0.56%), so the item stays in
``signoff/pending``. M5 straps of both supplies along each macro halo's edge,
or clock leaves kept off the halo edge, are the next steps.

The scan shift simulation of the final netlist passes on all four chains of
2,697 flops.
