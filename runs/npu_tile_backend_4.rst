Tile closure runs (runs t10 and t11)
====================================

Both runs take ``npu_tile`` from the floorplan to GDS and its views on the
partition of run b5, at 12 threads. Run t10 (commits ``fbfa21c`` and
``600d002``) brought a new clock structure and grid; its sign-off stopped on a
naming fault of the new trunk, which commit ``8975f5b`` mends for run t11,
together with a fix for port registers that the tree builder left late.

Changes over run t9
-------------------

* **Clock trunk to the partitions.** In run t9 the tree builder balanced the
  partitions' view latency against the top's registers with a chain of 17
  BUFx8 at the root of the register tree (about 410 ps at SS), and reached the
  partition pins through 3 to 6 delay buffers each. Every port path paid the
  derate on about 700 ps of insertion, and the partitions' flops still sat
  before the top's registers. ``flow/npu_tile/clock_pre.tcl`` now holds the
  four partition clock pins back from the builder, and ``clock.tcl`` drives
  them by a three-stage trunk of its own (BUFx24 above the ``core_clk`` pin,
  BUFx24 midway between each pair of partitions, BUFx12f below each pin).
  The top's registers are delayed to the partitions' flops, using the
  partition's mean register arrival behind its pin that its views now give
  (303.3 ps, run b5), and partition pins and ``cfg_clk`` are levelled again on
  the global route, aiming the partitions 15 ps past the registers.
* **Grid.** M7 straps 0.544 um every 4.48 um (run t9: 1.2 um, which broke
  ``M7.W.2``); band M5 straps every 5 um (run t9: 10 um).
* **Slew margin** 50% from the tree on (run t9: 30%), since a 39-sink net of
  the output queue came out at 425 ps routed after a global-route estimate
  under 224 ps.
* SRAM clock buffers named without a hierarchy separator.

A trial of the trunk on run t9's placement (4 threads, its tree stage only)
gave the trunk pins at 229 to 230 ps and the registers at 571.7 ps mean on
placement parasitics (run t9: 667.3 ps). On its global route the east pins
came out 45 ps after the west ones and ``cfg_clk`` 36 ps before ``core_clk``,
which is why the levelling is repeated on the global route, and a BUFx4 there
added 28 to 33 ps, which set ``CLOCK_DELAY_STEP``.

Run t10
-------

::

   Clock: u_cluster0 pin at 226.6 ps on the trunk
   Clock: core_clk registers at 281.7 ps on branch clknet_0_core_clk, partitions' registers up to 529.9 ps
   Clock: core_clk registers at 537.5 ps after 10 delay buffers
   Clock: global route round 1, u_cluster0 pin at 309.6 ps, registers at 612.9 ps, +33.3 ps from the top mean
   Clock: global route round 1, u_cluster3 pin at 285.7 ps, registers at 589.0 ps, +9.4 ps from the top mean
   Clock: global route round 1, core_clk registers at 579.6 ps, cfg_clk registers at 566.3 ps
   Clock: 26 late core_clk port registers have no earlier leaf within 25 um, worst +80.3 ps

Register insertion after the tree stage: 541.1 ps mean at SS on placement
parasitics (run t9: 667.3 ps). The global route put the trunk pins 60 to 90 ps
later than placement parasitics did, west later than east this time.
Global route ended with no overflow; detailed routing took 24.5 min
(15,243 violations in the first pass, none after the ninth).

Sign-off of run t10 was stopped after its first checks:

::

   FAIL  parasitics: 3 of 38643 loaded nets have no or partial parasitics (unrouted or open?): core_clk_trunk, core_clk_trunk_west, core_clk_trunk_east
   error run: yosys exited with 1: ... ERROR: Cannot add cell `\core_clk_trunk' because a signal with the same name was already created
   fail hold/func/SS: -0.074643 ns (at least 0), u_cluster1/col_data[4] to u_reduce/in_data[132]$_DFF_P_/D; 244 of 9586 endpoints miss
   fail port_skew/func/SS/core_clk: 0.061209 ns (at most 0.04685), u_stream_out/queue_data[3][115]$_DFFE_PP_/CLK at 0.6201, mean 0.5588; 26 of 662 port registers over
   fail slew/func/SS: 3 pins over; worst u_stream_out/_3297_/A1 0.3527 ns (at most 0.32)

The trunk's nets carried the names of their buffers. The netlist reader
refused the file, so ``ir`` and the gate-level checks could not run, and the
three nets went unextracted: the partitions' clock then arrived with no wire
delay, which reads as the 75 ps hold miss from the partitions into
``u_reduce``. The 26 late port registers of the output queue hang on leaves
near x = 320 um whose branch the builder drove from the bank pin channel at
x = 351 um, across bank 4; the global route took it round the bank, 80 ps
late, and no earlier leaf lay within 25 um. Slew misses fell from 18 pins
(worst 425 ps) to 3 (worst 353 ps).

Run t11 names the trunk nets apart from their buffers, and the port
balancing now moves a stranded leaf's buffer to an earlier branch net within
40 um.

Run t11
-------

::

   Clock: leaf buffer clkbuf_leaf_312_core_clk (port registers up to +80.1 ps) moved from clknet_5_17_0_core_clk to clknet_3_4_1_core_clk, 100.8 ps earlier at its input, 12.2 um away
   Clock: after port balancing, core_clk at the slow corner, register mean 578.1 ps, 663 port registers mean 592.4, min 553.6 (-24.5), max 606.9 (+28.9) ps, worst leaf slew 36.5 ps
   Clock: global route round 1, u_cluster1 pin at 316.3 ps, registers at 619.6 ps, +41.5 ps from the top mean
   Clock: global route round 1, u_cluster3 pin at 285.7 ps, registers at 589.0 ps, +10.9 ps from the top mean
   Clock: after repair, slow corner, 4300 flops, insertion min 502.9 mean 541.2 max 561.7 ps

Five leaf buffers moved to an earlier branch, which brought the port
registers within 28.9 ps of the mean on the global route. The partitions
stayed 10.9 to 41.5 ps past the registers there, against the aim of 15 ps, and
the levelling only adds delay, so it left them. Global route ended with no
overflow and -20.8 ps of setup on two endpoints (``scan_in[0]`` to
``u_cluster0``); detailed routing took 28.5 min (15,761 violations in the
first pass, none after the ninth).

Sign-off
~~~~~~~~

The first full ``signoff run`` of the routed tile ended ``SIGNOFF FAIL`` only
because ``ir`` and ``drc`` now passed under their pending rows and because the
recorded figures had moved (cell area 5,163 against 4,966 um2, wire
454,118 against 442,343 um). The two rows were removed and the run repeated
with ``--record``:

::

   SIGNOFF OPEN npu_tile (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The scan shift simulation passes on all 8 chains, ``scripts/xcheck.py`` and
both floorplan checks pass. ``scripts/flat_timing.py`` fails setup only:

::

   flat_timing: func   slow       -0.053     -3.300      205     0.006     0.000        0             0
   flat_timing: func   fast        0.186      0.000        0     0.007     0.000        0             0
   flat_timing: shift  slow        0.852      0.000        0     0.006     0.000        0             0
   flat_timing: shift  fast        0.897      0.000        0     0.007     0.000        0             0

``scripts/measure.py`` on sign-off's parasitics (late-derated arrivals):

::

   measure: npu_tile clock/insertion: met, core_clk registers of the tile at 609.2 ps mean at SS (at most 650)
   measure: npu_tile clock/partitions: MISSED, partition flops at 543.1 ps (239.8 at the pins and 303.3 inside), -66.1 ps from the tile's registers (within 15)
   measure: npu_tile clock/cfg_clk: MISSED, cfg_clk registers at 541.9 ps, -67.3 ps from the core_clk registers (within 20)

On the global route the flow had the partitions 11 to 42 ps past the
registers and ``cfg_clk`` 12 ps before them. After routing the trunk pins
came out 40 to 60 ps earlier than on the global route, and ``cfg_clk``, whose
root carries a chain of 17 stacked delay buffers, about 55 ps earlier, while
the registers' mean barely moved (578.1 ps on the global route, 571.3 ps in
sign-off without derate). The global route's parasitics give each net between
stacked buffers at least a routing cell of wire, and the trunk's long nets
detours that the router did not take, so levelling on them overshoots. The
same three figures on run t9's sign-off data were 734.9 ps, -57.1 ps and
-68.2 ps (the new targets' seen failure).

.. list-table::
   :header-rows: 1

   * - figure
     - t9
     - t11
   * - ``core_clk`` register insertion, mean at SS, sign-off
     - 734.5 ps
     - 571.3 ps
   * - ``cfg_clk`` register insertion, mean at SS, sign-off
     - 666.7 ps
     - 510.7 ps
   * - setup, func SS (ns)
     - -0.045 (29 endpoints)
     - -0.034 (97 endpoints, ``wr_ready`` to ``u_stream_out/busy``)
   * - output setup, func SS (ns)
     - -0.029 (16 ``wr_data`` ports)
     - met
   * - hold, every mode and corner (ns)
     - -0.001 (FF, 1 endpoint)
     - +0.007 (FF)
   * - pins over 320 ps at SS
     - 18 (worst 425 ps)
     - 38 (worst 407 ps, crossbar select nets)
   * - port registers from their mean, SS / TT clock slew
     - pass
     - 46.5 ps (at most 46.85) / 31.0 ps
   * - static drop VDD / VSS
     - 2.34% / 2.23%
     - 0.97% / 1.39% (pass, at most 1.9%)
   * - DRC (240 of 1,200 windows)
     - M7.W.2 113, M4.W.3 805
     - pass
   * - power at the peak workload (TT)
     - 195 mW
     - 195.2 mW

The worst setup path starts at the ``wr_ready`` input, passes two hold
buffers (74 ps) that the input's hold budget asked for, and ends in the output
queue; its budget counts from a register at the late end of a 571 ps tree,
and the capture flop sees the early end, so the derate on the insertion still
costs about 100 ps on every port path. The slew misses sit on crossbar select
nets of 21 to 23 sinks over 40 x 19 um driven by BUFx3 and BUFx4, which the
repair after the global route, aiming 50% under the limit, had estimated far
below it: the flow's estimate and the extraction part widely on such nets.
