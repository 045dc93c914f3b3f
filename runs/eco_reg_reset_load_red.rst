Register reset in a filter load (ECO reg_reset_load)
====================================================

Release 1.2 refuses ``LAYER_START`` during a load into a filter SRAM or lane
list only while the register block's own record of the load's target is set.
A register reset clears that record while the load runs on in the core
domain, so a ``LAYER_START`` written before ``LOAD_BUSY`` falls is accepted
(*Solsona-NPU interface*, section Resets). ECO reg_reset_load makes the
register block refuse it from a level of the read-stream unit, and
*Solsona-NPU specification*, section ECO reg_reset_load (release 1.3), gives
the behaviour that the new case checks.

Case
----

The case is added at the end of the ``cfg_reset`` run, after its last layer
of ``small``, as a patch of added lines to the locked testbench
(``eco/reg_reset_load/test.patch``, task ``filter_load_register_reset``):

1. The filter image of partition 0 (9 beats) and the 16 ofmap words at
   ``0x400`` are overwritten with random data, so that only the load and the
   layer below can restore them.
2. The real filter load of partition 0 is started, and the read stream is
   held after 4 of its 9 beats.
3. ``register_reset`` applies and releases ``cfg_rst_n``, and the layer
   registers are written again.
4. With ``LOAD_BUSY`` read as 1, ``LAYER_START`` is written. It must get
   SLVERR, ``START_ERROR`` must be set, and ``LAYER_BUSY`` and ``LAYER_DONE``
   must stay 0 in reads every 20 cycles for 300 cycles while the load is held.
5. The hold is released. ``LOAD_BUSY`` must fall with ``LOAD_DONE`` set, and
   no layer may have started.
6. ``LAYER_START`` must now be accepted, and the drained ofmap must match the
   ``small`` case of the model.

Commands
--------

Run these from the project root with ``mk/eco_bench.mk`` included:

.. code-block:: sh

   make eco-test-patch-check   # the patch only adds lines, the changed-line patch is refused
   make eco-bench-fails        # patched testbench on release 1.2's RTL, +test=cfg_reset
   make eco-bench              # patched testbench on the patched RTL, all twelve runs

Both builds use the Verilator 5.046 command of the ``bench`` target, and
every run has ``+period_ns=0.937``.

Release 1.2's RTL
-----------------

``make eco-bench-fails`` exits 0 because the run fails at the new check:

.. code-block:: text

       7237  cfg_reset: register reset after 4 of 9 beats of the filter load of partition 0
   BENCH FAIL LAYER_START after the register reset in a filter load got response 0 with LOAD_BUSY 1, expected SLVERR (test cfg_reset, core cycle 7355)

The write completes at core cycle 7,355, about 6.89 us of simulated time at
0.937 ns (Verilator reports ``$finish at 7us``). Response 0 is OKAY, so the
layer is accepted while the load still runs, as the interface document gives
for release 1.2. The other eleven runs pass with the patched testbench on
release 1.2's RTL.

Patched RTL
-----------

``make eco-bench`` applies ``eco/reg_reset_load/rtl.patch`` to a copy of
``rtl/`` (``axil_regs.sv``, ``npu_tile.sv`` and ``stream_in.sv``), and every
one of the twelve runs ends with ``BENCH PASS``. The new case in
``cfg_reset``:

.. code-block:: text

       7237  cfg_reset: register reset after 4 of 9 beats of the filter load of partition 0
       7675  cfg_reset: LAYER_START after the register reset refused with SLVERR, 4 of 9 beats loaded
       7703  cfg_reset: filter load through the register reset done
       7813  cfg_reset: layer small started
       8254  cfg_reset: layer small done after 444 core cycles
       8323  cfg_reset: small ofmap: 8 beats drained, 16 words match
       8323  cfg_reset: layer after the filter load matches the model
   BENCH PASS

To show that the ofmap check depends on the held load, a copy of the patched
testbench was built that offers random beats in place of the real filter
image in step 2. On the patched RTL it fails with
``BENCH FAIL small ofmap: word 0x400 expected 0xde051cd61af7fc20, seen
0xdd071cd31bf6fa20``.

Run time
--------

The figures are wall-clock times on this machine while a place-and-route run
used 12 of its 15 cores (load average 12 to 14), so they vary between
repeats. Two passes of the locked testbench took 3.0 s and 3.7 s.

.. list-table::
   :header-rows: 1

   * - testbench and RTL
     - ``cfg_reset`` result
     - ``cfg_reset`` core cycles
     - ``cfg_reset`` time
     - twelve runs
   * - locked testbench, release 1.2
     - BENCH PASS
     - 7,099
     - 0.10 to 0.17 s
     - 3.0 to 3.7 s
   * - patched testbench, release 1.2
     - BENCH FAIL at the new check
     - 7,355
     - 0.13 s
     - 3.8 s
   * - patched testbench, patched RTL
     - BENCH PASS
     - 8,323
     - 0.19 s
     - 3.8 s

The twelve runs stay far below the bench's 40 s. Each Verilator build takes
18 to 20 s more, and ``make eco-bench`` took 24.9 s from the RTL copy to the
last run.

Not run
-------

* A register reset during a lane list load. The case covers the filter
  load only, and the fix treats both targets alike.
* A register reset while the load command is still pending, before the core
  has taken it.
* A ``LAYER_START`` in the cycle in which ``LOAD_BUSY`` falls.
* The patched testbench on netlists, ``signoff`` and its mutation check,
  and seeds other than 1.
