Tile clock tree, a queue change and a taller band (runs t4 to t6)
==================================================================

These runs take ``npu_tile`` from placement through the clock tree to
routing. The partitions are sinks of the tree with the insertion delay of
their views, and ``flow/npu_tile/clock.tcl`` balances the top after the tree
builder: the bank SRAMs, the partitions' registers and ``cfg_clk`` against
the mean of the top's ``core_clk`` registers. Runs t4 and t5 took the
partition's views from its global-route database, to start before the
partition's detailed routing had ended. Run t6 took the routed views.

Run t4: bank gates at the register root
---------------------------------------

Each bank's SRAM is the only load of its ICGx1, so the gate, not the SRAM,
was held back from the tree and hung on a register leaf. The SRAM clock then
came 250 to 300 ps after the register mean. The script moved each gate up
its branch to the net whose arrival made up the difference, and all eight
landed on ``clknet_0_core_clk_regs``, the register root. Their wires loaded
that net, and the register mean rose to 768 ps at SS.

After the tree's repair the worst setup slack was -291.9 ps, on
``u_cluster0/scan_en``. The flow's SDC leaves ``scan_en`` free, and the
partitions' 10,800-sink enable trees took the worst slack and most of the
repair, although both sign-off modes hold ``scan_en`` constant. A timing
session on the tree's database with the functional SDC gave:

::

   wns max -105.9
   tns max -43823.1
   u_stream_out/queue_data[0][150]$_SDFFCE_PN0P_/D  1607.8  1713.7  -105.9 (VIOLATED)

Run t5: a buffer at each SRAM, scan enable out of the repair
------------------------------------------------------------

The bank gate drove the SRAM's 25 fF clock pin with a 400 ps slew and 210 ps
of delay:

::

   u_bank0/u_gate/u_icg/CLK  arr 583.9 slew 156.4
   u_bank0/u_gate/u_icg/GCLK arr 795.6 slew 404.9
   u_bank0/u_ram/u_ram/clk   arr 803.8 slew 304.0

A ``BUFx8`` now stands beside each SRAM's clock pin, and the gate moves up
its branch only among nets driven from within 60 um. After the tree, the
flow drops setup checks from ``scan_en`` and ``test_mode`` (hold stays).
The SRAMs came within 1 to 82 ps of the register mean. Setup after the
tree's repair was -72.7 ps (TNS -19.8 ns), every failing endpoint a
``stream_out`` queue register fed from ``wr_ready``:

::

   420.0 1209.4 ^ input external delay
          1261.8 ^ wr_ready (in)
   ...
          1643.9 ^ u_stream_out/queue_data[0][464]$_SDFFCE_PN0P_/D
                 -79.2   slack (VIOLATED)

``wr_ready`` has 420 ps, and it shifted all four 128-bit entries of the
queue, so it fanned out to 512 registers. The clock latency of about 740 ps
adds some 100 ps of derate between the input's reference register and the
capturing register. Global routing of this run then ran more than a dozen
extra iterations to remove overflow and was stopped.

Run t6: queue as a ring, band 66 um tall
----------------------------------------

The queue of ``stream_out`` became a ring with read and write pointers
(commit ``5b5aeaf``, listed in the specification under RTL freeze), so
``wr_ready`` moves two pointers, a count and the credits. Every testbench
run passes unchanged. The band's strip of rows grew from 9 to 20 um, so the
die is 597.456 x 190.080 um. The partition views are the routed ones
(insertion delay 239.4 to 371.3 ps at SS, 305.4 ps taken).

.. list-table::
   :header-rows: 1

   * - figure
     - t5
     - t6
   * - register insertion at SS, mean (ps)
     - 735.7
     - 682.8
   * - partition registers from the top mean (ps)
     - -7.8 to +7.1
     - -5.8 to +5.8
   * - bank SRAM clocks from the top mean (ps)
     - +0.9 to +81.9
     - +6.9 to +94.5
   * - ``cfg_clk`` delay buffers, mean against ``core_clk`` (ps)
     - 24, 728.4 against 735.7
     - 21, 677.0 against 682.8
   * - setup before the tree's repair, SS (ps)
     - -135.2 (TNS -45,878)
     - -53.6 (TNS -297)
   * - hold before the tree's repair, SS / FF (ps)
     - -101.6 / -66.4
     - -103.3 / -67.9

The tree builder itself adds 18 delay buffers to the register branch to
meet the partitions' view, and the script then adds 4 to 8 more at each
partition pin. The top's registers therefore sit near 700 ps, about twice
the partition's own insertion, and every path across the levels pays the 5%
derate on that latency. Building the register tree without the builder's
own insertion-delay balancing, and letting the script set the partitions'
delay alone, is the next step for the tree.

After the tree's repair, run t6 stood at -33.2 ps setup (TNS -92 ps) and
+20.2 ps hold at SS, +7.1 ps hold at FF. Its global route did not converge:
after 20 of 30 extra iterations 1,646 gcells still overflowed (total
overflow 1,968, against 2,552 after 5), and the run was stopped. Nearly all
overflow is horizontal, between x = 260 and 340 um and below y = 43 um, that
is, among the four inner banks and in their 10 um pin channels, where the
banks block M1 to M4 and only M6 crosses them:

::

   violation type: Horizontal congestion
     srcs: net:bank_rdata\[157\] net:bank_rdata\[253\] ... net:u_xbar/_01758_
     comment: capacity:6 usage:7 overflow:1
     bbox = (270.1800, 34.7700) - (270.7500, 35.3400)

Each pin channel takes the pins of two banks (about 280) in 10 um, and the
crossbar at the centre draws all of them. Run t7 widens the pin channels to
16 um and the centre to 48 um. The farthest bank pin then stands about
102 um from the centre, inside the 120 um that the read path allows.

Run t7: wider pin channels and centre
-------------------------------------

With 16 um pin channels and a 48 um centre the tree balanced as before
(registers at 688.3 ps mean at SS, partitions within 6 ps, banks within 30
ps, ``cfg_clk`` at 683.8 ps with 21 delay buffers). After the tree's repair
setup was -39.3 ps (TNS -85 ps) and hold +20.1 ps at SS, +3.7 ps at FF. The
global route converged with no overflow after 18 extra iterations (overflow
227, 36 and 3 at iterations 5, 10 and 15), with M2 18%, M4 19% and M6 18%
used. Repair after global routing reached -0.006 ps setup and inserted 704
hold buffers, most of them on the partitions' ``col_`` outputs into the
reduction's input registers (hold -47.8 ps before repair).

Detailed routing at 12 threads stopped after 8 minutes 49 seconds, in its
first pass:

::

   [ERROR DRT-0255] Maze Route cannot find path of net bank_wdata\[298\] in worker of routeBox ( 339150 31920 ) ( 343140 35910 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_bank4/u_ram/net7264 in worker of routeBox ( 339150 39900 ) ( 343140 43890 ).
   Failed to find a path between pin u_bank4/u_ram/u_ram/clk and source aps:
   ( 531 741 0 ) (Idx) / ( 341793 42705 ) (coords)

Every failing route box lies at the east edge of ``u_bank4`` (x = 339 to
343 um, where its mirrored pins stand), and one of the nets is that SRAM's
new clock buffer net. The placer has put clock leaf buffers and crossbar
cells within 2 to 6 um of that pin edge. The cause is not yet found; the
first things to look at are the pin access of the mirrored bank next to the
centre, and a placement keep-out along each bank's pin edge.
