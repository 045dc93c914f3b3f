New testbench cases of release 1.4 on release 1.3's RTL
=======================================================

Release 1.4 adds three groups of cases to the testbench, each written to
fail on release 1.3's RTL and to pass on release 1.4's (commit ``5c588b4``).
Release 1.3 keeps release 1.2's RTL under ``rtl/`` at tag ``v1.3`` and
delivers ECO reg_reset_load as a patch on it (``eco/reg_reset_load/rtl.patch``
at that tag), so both were run: tag ``v1.3``'s ``rtl/`` alone, and the same
with the ECO's patch applied.

Cases
-----

* ECO reg_reset_load's case ``filter_load_register_reset`` is now the last
  case of the ``cfg_reset`` run, taken unchanged from
  ``eco/reg_reset_load/test.patch``.
* W1C sweeps of ``LOAD_DONE`` and ``DRAIN_DONE`` at the end of the ``axi``
  run, and of ``LAYER_DONE`` on the new case ``phase_e`` (4 x 4, K = 2) in
  the ``phases`` run, before its long layer. Each position runs with the
  done bit set and with it clear before the operation, and both must end
  alike. The drain is also checked against the rule itself, since its set
  edge is the take of the last beat.
* Two reference layers with skewed outliers at the end of the ``outliers``
  run: ``skewed_lanes`` (84 outliers in partition 3, 42 entries a lane) and
  ``full_lanes`` (128 in partition 0, 64 entries a lane), 230 outliers each.
  Each checks its ofmap and fails above the specification's 10,842 cycles
  from its start to its interrupt.

The skewed layers run in ``outliers`` and not in the two ``workload`` runs,
because the sign-off takes the power activity and the ``macs_per_cycle``
goal from the workload run. They print their figures under names of their
own, ``FIGURE skewed_lanes_macs_per_cycle`` and ``FIGURE
full_lanes_macs_per_cycle``.

Commands
--------

The sources are those of the ``bench`` target with ``rtl/`` taken from the
RTL under test, built with its Verilator 5.046 command into
``build/red``:

.. code-block:: sh

   git archive v1.3 rtl | tar -x -C build/red/v13
   git archive v1.3 rtl | tar -x -C build/red/v13eco
   git show v1.3:eco/reg_reset_load/rtl.patch > build/red/rtl_v13.patch
   patch -p1 --batch --fuzz=0 -d build/red/v13eco < build/red/rtl_v13.patch
   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     --top-module npu_tile_tb -j 4 --Mdir build/red/t13/obj -o npu_tile_tb \
     build/red/v13/rtl/{common,cluster,tile}/*.sv sim/models/*.v sim/cells/*.v tb/npu_tile_tb.sv
   build/red/t13/obj/npu_tile_tb +test=axi +period_ns=0.937

The same build was made from ``build/red/v13eco/rtl`` and from
``rtl/`` at ``5c588b4``, and every one of the twelve runs of
``designs/npu_tile.json`` was run on each. The case files come from
``python3 model/gen_cases.py``, which writes the existing files byte for byte
as before (``sha256sum -c`` of the files taken before the change passes).

Release 1.3's RTL
-----------------

Each run stops at its first failure, so two more builds left out the case in
front (the ``LOAD_DONE`` sweep in ``axi``, ``skewed_lanes`` in ``outliers``)
to show the case behind it failing as well. On tag ``v1.3``'s RTL:

.. code-block:: text

   BENCH FAIL LAYER_START after the register reset in a filter load got response 0 with LOAD_BUSY 1, expected SLVERR (test cfg_reset, core cycle 7355)
   BENCH FAIL LOAD_DONE after a W1C applied at cycle 3101 and the beat taken at cycle 3099 reads 0 with LOAD_DONE set before and 1 with it clear (test axi, core cycle 3131)
   BENCH FAIL DRAIN_DONE reads 0 after a W1C applied at cycle 3239 and the last beat taken at cycle 3239, with DRAIN_DONE 1 before (test axi, core cycle 3269)
   BENCH FAIL LAYER_DONE after a W1C applied at cycle 9057, 240 cycles after the start, reads 0 with LAYER_DONE set before and 1 with it clear (test phases, core cycle 9087)
   BENCH FAIL skewed_lanes took 11298 cycles from its start to its interrupt, over the 10842 allowed (test outliers, core cycle 19215)
   BENCH FAIL full_lanes took 16930 cycles from its start to its interrupt, over the 10842 allowed (test outliers, core cycle 24855)

The three W1C failures sit at the alignment where the done bit is set at the
W1C's own edge: the drain's beat taken at that edge, the load's beat two
cycles before it, and the W1C 240 cycles after the layer's start, where
``LAYER_CYCLES`` reads 238. At the neighbouring positions both runs agree.
Both skewed layers drain an exact ofmap (512 words) before they fail on time,
at 52.21 and 34.84 MACs a cycle. The other eight runs pass.

With the ECO's patch applied, ``cfg_reset`` passes (8,323 cycles, as in the
ECO's own record) and ``axi``, ``phases`` and ``outliers`` fail on the same
lines at the same cycles.

Release 1.4's RTL
-----------------

All twelve runs end with ``BENCH PASS``, and so do all twelve with the
correction port check bound in, each partition with no miss. The sweeps
change at the positions where release 1.3 failed:

.. code-block:: text

       3099  axi: one-beat load taken -2 cycles after the W1C's edge: LOAD_DONE 1, with it set or clear before
       4591  axi: one-beat drain taken 0 cycles after the W1C's edge: DRAIN_DONE 1, with it set or clear before
       6715  phases: layer phase_e: LAYER_CYCLES 214
       8709  phases: W1C applied 216 cycles after the layer's start: LAYER_DONE 1, with it set or clear before

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3, cycles (MACs a cycle)
     - release 1.4, cycles (MACs a cycle)
   * - ``skewed_lanes``
     - 11,298 (52.21)
     - 9,610 (61.38)
   * - ``full_lanes``
     - 16,930 (34.84)
     - 9,634 (61.22)

``signoff run signoff/npu_tile.toml --only lock,design,bench`` on
``5c588b4`` with this testbench gives PASS for all three checks, with
``bench_macs_per_cycle`` 61.27 from the workload run.

Run length
----------

Core cycle of the last progress line on release 1.4's RTL, before and after
the change. The other eight runs are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - testbench of release 1.3
     - this testbench
   * - ``cfg_reset``
     - 7,005
     - 8,197
   * - ``axi``
     - 2,473
     - 5,019
   * - ``outliers``
     - 5,795
     - 28,471
   * - ``phases``
     - 73,345
     - 77,817

The twelve runs took 2.8 s together on this machine against 2.5 s before,
and ``outliers`` now has a watchdog of 50,000 cycles.

Not run
-------

* Gate-level runs and the mutation check with the new cases.
* Seeds other than 1.
* The W1C sweeps with random gaps on the streams, since each position needs
  the beat taken at one exact edge.
