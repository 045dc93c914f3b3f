Release record
==============

Release 1.0 has not been made. A release needs one ``make signoff`` from a
clean checkout in which every check passes, and then ``signoff run
--release`` at both levels. The closure runs of 2026-12-22 and 2026-12-23
did not reach that state, so no ``--release`` run was made. The runs below
were made stage by stage from the committed flow, not as one ``make
signoff`` from a clean checkout.

.. list-table:: State of the closure runs of 2026-12-23
   :header-rows: 1

   * - item
     - result
     - run
   * - ``pe_cluster`` sign-off
     - SIGNOFF OPEN, 28 checks pass, ``ir`` open (VDD 0.56% against 0.5%)
     - b5, commit ``50d59db``
   * - ``npu_tile`` sign-off
     - |tile-verdict|
     - t11, commit ``8975f5b``
   * - scan shift simulation
     - pass at both levels (4 and 8 chains)
     - b5, t11
   * - four-state check (``scripts/xcheck.py``)
     - pass, no unknown control output in 506 core cycles
     - RTL
   * - flat timing
     - fail: setup -0.053 ns at SS (205 endpoints); hold passes
     - t11
   * - floorplan checks
     - pass at both levels (bank read reach 154.1 um against 240 um)
     - b5, t11
   * - measurements (``scripts/measure.py``)
     - utilization, outline, channels, SLVT share and the tile's insertion
       (609.2 ps against 650 ps) met; the partitions' flops (-66.1 ps) and
       ``cfg_clk`` (-67.3 ps) against the tile's registers missed
     - b5, t11

The hand-off views of both levels (``make views``) come from these runs and
are not signed off. Each open item stands in ``signoff/pending`` with its
figure.

.. |tile-verdict| replace:: SIGNOFF OPEN, ``slack`` (setup -0.034 ns at SS), ``electrical`` (38 pins over the slew limit) and ``levels`` (the partition's open verdict) open; DRC, LVS, ``ir``, ``clocks`` and hold pass
