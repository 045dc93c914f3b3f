Release record
==============

Release 1.0
-----------

Release 1.0 is commit ``fe1294f`` (tag ``v1.0``). On 2026-12-23 one
``make signoff SIGNOFF_FLAGS=--release`` ran from a new checkout of that
commit with an empty build folder. It rebuilt both levels from the RTL to
their hand-off views in 3 hours 12 minutes at 12 threads, and ran the
sign-off command with the release bars at each level. Both levels end
SIGNOFF PASS with nothing open. ``make signoff`` itself exits 1, because
``scripts/measure.py`` misses two clock-spread targets of the tile. Those
stand in ``signoff/pending`` after three attempts, and they are this
release's open item.

.. list-table:: Release run of 2026-12-23 (runs b7 and t15)
   :header-rows: 1

   * - item
     - result
     - run
   * - ``pe_cluster`` sign-off, release bars
     - SIGNOFF PASS, 29 checks pass (setup +0.017 ns, hold +0.013 ns,
       static drop VDD 0.24%, VSS 0.33%)
     - b7
   * - ``npu_tile`` sign-off, release bars
     - SIGNOFF PASS, 30 checks pass (setup +0.007 ns, output setup
       +0.010 ns, hold +0.012 ns, no slew over the limit, static drop VDD
       0.93%, VSS 1.39%)
     - t15
   * - scan shift simulation
     - pass at both levels (4 and 8 chains)
     - b7, t15
   * - four-state check (``scripts/xcheck.py``)
     - pass, no unknown control output in 506 core cycles
     - RTL
   * - flat timing
     - pass at every corner and mode (setup +0.007 ns at SS, hold +0.005 ns
       at FF)
     - t15
   * - floorplan checks
     - pass at both levels
     - b7, t15
   * - measurements (``scripts/measure.py``)
     - utilization, outline, channels, SLVT share and the tile's insertion
       (515.3 ps against 650 ps) met; the partitions' flops (+48.6 ps) and
       ``cfg_clk`` (+26.7 ps) against the tile's registers missed (15 and
       20 ps)
     - t15

Runs b7 and t15 repeat runs b6 and t14 figure for figure, since the flow
runs at a fixed thread count. Sign-off's record check, which compares the
main figures with ``runs/signoff.csv``, passes at both levels. The hand-off
views of both levels (``make views``) come from this run.

Open items
----------

* The partitions' flops stand 48.6 ps and the ``cfg_clk`` registers 26.7 ps
  after the tile's ``core_clk`` registers at SS, against 15 and 20 ps. Sign-off
  and the flat timing pass with this skew. The western half of the trunk net
  is routed on M2 and M4, the eastern half on M6, so the western partition
  pins arrive about 40 ps after the eastern ones.
* The limits of this release in the integration notes (section Known limits
  of this release) apply.
