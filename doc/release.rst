Release record
==============

Release 1.0 has not been made. A release needs one ``make signoff`` from a
clean checkout in which every check passes, and then ``signoff run
--release`` at both levels. The closure runs of 2026-12-22 and 2026-12-23
did not reach that state, so no ``--release`` run was made.

.. list-table:: State of the closure runs
   :header-rows: 1

   * - item
     - result
     - run
   * - ``pe_cluster`` sign-off
     - SIGNOFF OPEN, 27 checks pass, ``ir`` open (VDD 0.95% against 0.5%)
     - b4, commit ``cfdba35``
   * - ``npu_tile`` sign-off
     - SIGNOFF FAIL on ``drc`` (M7.W.2, M4.W.3) and ``crossings`` (reset
       pins in mode shift, since listed), with ``slack``, ``electrical``,
       ``ir`` and ``levels`` open
     - t9, commit ``f5d62af``
   * - ``npu_tile`` ECO round on a copy
     - electrical and hold pass and setup -0.023 ns, but ``routing`` and
       ``lvs`` fail, so the stage stays disabled
     - t9 with the ``eco`` stage
   * - scan shift simulation
     - pass at both levels (4 and 8 chains)
     - b4, t9
   * - flat timing
     - fail: setup -0.097 ns, hold -0.030 ns
     - t9
   * - floorplan checks
     - pass at both levels
     - b4, t9
   * - measurements
     - pass (utilization, outline, channels, SLVT share)
     - b4, t9

The hand-off views of both levels come from these runs and are not signed
off. Each open item stands in ``signoff/pending`` with its figure.
