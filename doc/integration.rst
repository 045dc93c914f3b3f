Solsona-NPU integration notes
=============================

``npu_tile`` is delivered as one hard block. It holds the global buffer, the
crossbar, the reduction, the stream engines, the register block and four
copies of the partition ``pe_cluster``. You place it as a macro, connect its
two clocks, two resets, the fabric streams, the AXI4-Lite port and the scan
pins, and feed its supply from the package bumps.

Both levels sign off in one ``make signoff`` of release 1.4 (commit
``9d852d4``): partition run |fig-partition-run| and tile run
|fig-tile-run| end SIGNOFF PASS with the release bars. The
specification's clock-spread targets are met (section Clocks). Every figure
below names the run that made it.

Figures that involve an SRAM path rest on the SRAMs' typical-only timing
views with a 10% derate, and the tile's figures rest on the partition's
views, so both kinds are estimates. They are marked "(estimate)".

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 597.456 x 190.080 um (113,564 um2)
     - run t8
   * - core
     - die inset by 1.08 um on every side (111,868 um2)
     - run t8
   * - orientation
     - R0 only, with the package's bump array at (25 + 50i, 25 + 50j) um in
       the tile's own coordinates
     - top power grid script
   * - metal
     - M1 to M9, signals on M2 to M7, M8 and M9 power only
     - top flow settings
   * - routing over the tile
     - none, because the abstract blocks every layer that the tile occupies
     - views script

The power straps under the bumps are drawn for the R0 position. A mirrored or
rotated tile would put its straps off the bump columns, so place it at R0 with
its site (25, 25) um on a ``VDD`` bump of the package. A shift of an odd
number of columns would put each rail's straps under the other rail's bumps.

Inside the outline
~~~~~~~~~~~~~~~~~~

The four partitions stand in a row along the north edge, and a band 66.4 um
tall along the south edge holds the top's logic and the eight global-buffer
banks. No top signal crosses a partition.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - orientation
     - box (um)
   * - ``u_cluster0``
     - ``pe_cluster``
     - R0
     - x 1.080 to 146.664, y 67.500 to 189.000
   * - ``u_cluster1``
     - ``pe_cluster``
     - R0
     - x 150.984 to 296.568, y 67.500 to 189.000
   * - ``u_cluster2``
     - ``pe_cluster``
     - MY
     - x 300.888 to 446.472, y 67.500 to 189.000
   * - ``u_cluster3``
     - ``pe_cluster``
     - MY
     - x 450.792 to 596.376, y 67.500 to 189.000
   * - ``u_bank0`` to ``u_bank7``
     - ``fakeram_256x64``
     - MY for the west bank of each pair, R0 for the east bank
     - four facing pairs in the band, two either side of the centre

The boxes follow from the floorplan script with the partition's size of
145.584 x 121.5 um and 4.32 um channels, against the 12 um limit (run t8).
Each bank pair shares a pin channel of 19.968 um, and the centre between the
two bank groups, where the crossbar, the reduction and the stream engines
sit, is 61.4 um wide.

Partition abstract
~~~~~~~~~~~~~~~~~~

The tile is built on the partition's hand-off views: its LEF abstract, its
Liberty at each corner and its GDS, which the tile's GDS contains. The
partition routes signals on M2 to M6. Every partition signal pin is on its
south edge on M5, with ``core_clk`` at the middle, the ``xb_`` and ``col_``
pins toward the east end, and the ``seq_``, ``sts_``, reset and scan pins
toward the west end. Its supply pins are its M6 straps, which the tile joins
to M7 straps through via arrays at every crossing.

``u_cluster2`` and ``u_cluster3`` are mirrored about the y axis, so that the
``xb_`` and ``col_`` pins of all four copies face the tile's centre. One
abstract serves all four copies, and no copy is rotated.

Pins
----

Exact pin shapes are in the tile's LEF abstract. The floorplan places them
on tracks as follows.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge and layer
     - position
   * - ``core_clk``
     - 1
     - south, M5
     - at the middle of the edge (x about 298.7 um)
   * - ``rd_*``
     - 131
     - south, M5
     - at 0.192 um pitch, ending 1 um west of the middle
   * - ``wr_*``
     - 131
     - south, M5
     - at 0.192 um pitch, starting 1 um east of the middle
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 19
     - south, M5
     - west of the ``rd_`` pins, at 0.384 um pitch
   * - ``s_axil_*``, ``irq``, ``cfg_clk``, ``cfg_rst_n``
     - 115
     - west, M4
     - spread between y = 2.08 um and y = 66.5 um, alongside the band

Power
-----

The tile has one supply pair, ``VDD`` and ``VSS``, at the ASAP7 nominal
0.7 V. It is fed from the package bumps, which lie on one array at a 50 um
pitch over the whole tile. Each column of the array carries one rail, and the
columns alternate, starting with ``VDD`` at x = 25 um.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres in the tile (um)
     - bumps over the die
     - feed points in sign-off
   * - ``VDD``
     - (25 + 100i, 25 + 50j), i = 0 to 5, j = 0 to 3
     - 24
     - |fig-vdd-feed-points|
   * - ``VSS``
     - (75 + 100i, 25 + 50j), i = 0 to 5, j = 0 to 3
     - 24
     - |fig-vss-feed-points|

Each bump has a 16 um square pad. Along every bump column, up to twelve
vertical M9 straps of the column's rail, 1.8 um wide at a 4 um pitch, run the
full height of the tile, |fig-pad-straps| under each pad. M8 straps 1.8 um
wide alternate between the rails every 4 um over the whole tile. The sign-off
configuration feeds each rail at one point on each of its M9 straps under each
pad. The tile's layout holds these straps but no pad, so your bump and
redistribution layers must land on the straps under each pad.

Below M8, M7 straps 0.544 um wide run over the whole tile at a 4.48 um pitch
(run t11). The band has M5 straps every 4.992 um and M6 straps every
9.984 um, and M1 and M2 rails, and each bank's M4 supply rails are tied to M5
straps of both rails every 1.92 um.

.. list-table::
   :header-rows: 1

   * - figure
     - runs b3 and t8
     - runs b5 and t11
   * - power at the peak workload, typical corner, tile
     - 194 mW (t8, estimate)
     - |fig-tile-power|
   * - power at the peak workload, typical corner, each partition
     - 38.7 mW (b3)
     - |fig-partition-power|
   * - static IR drop at 1.25 times peak, tile (share 1.9%)
     - 4.71% on ``VDD``, 5.69% on ``VSS`` (t8, estimate)
     - |fig-tile-ir|
   * - static IR drop at 1.25 times peak, partition (share 0.5%)
     - 2.53% on ``VDD``, 4.36% on ``VSS`` (b3)
     - |fig-partition-ir|

At 1.25 times the power of run t8 the tile draws about 350 mA. The drop limit
of the specification (3% at 1.25 times peak power) is shared between the
levels, because their drops add.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - source
   * - ``core_clk``
     - 937 ps (1.067 GHz)
     - 10 ns
     - the fabric's clock, the LPDDR5X command clock
   * - ``cfg_clk``
     - 1874 ps (533 MHz)
     - 10 ns
     - your divide-by-two of the same source as ``core_clk``

In functional operation every rising edge of ``cfg_clk`` must reach its pin
together with a rising edge of ``core_clk`` at its own pin. The tile times the
two domains together, with both clocks starting at time 0, and carries no
synchronizer between them. A path from one domain to the other is an ordinary
single-cycle path of 937 ps. Sign-off assumes no skew between the two pins
beyond the clock uncertainty (28 ps setup, 8 ps hold), so any skew that you
leave between them counts against those paths. During shift, drive both pins
with the same 10 ns clock, rising together. No other relation between the two
clocks is timed.

Clock insertion inside the tile at the slow corner (estimate):

.. list-table::
   :header-rows: 1

   * - clock pins
     - mean arrival from the tile pin, run t8
     - closure run
   * - top ``core_clk`` registers
     - 761.1 ps
     - |fig-core-insertion|
   * - top ``cfg_clk`` registers
     - 701.4 ps
     - |fig-cfg-insertion|
   * - partition clock pins
     - 375.9 ps
     - |fig-partition-pin-arrival|

Up to run t9 the tree builder balanced the partitions' views against the
top's registers with a chain of 17 buffers, so the top's register tree was
more than twice the partition's own insertion. From run t10 the builder
clocks the top's registers alone, the partition clock pins have a trunk of
their own, and the top's registers are delayed only to the partitions' flops
(the partition's mean register arrival behind its pin, which its views give
in ``pe_cluster_slow_clock.txt``). From run t18 the trunk and the ``cfg_clk``
root are designed spines on M6 and M7, and the ``eco`` stage levels the
partitions' flops and ``cfg_clk`` with the tile's registers on the extracted
wires. The specification, section Clock tree, describes the trunk and gives
the targets.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pin.
Each passes a two-flop synchronizer in its own domain, and every other
register has a synchronous reset, so the clock of a domain must run while its
reset is asserted. Hold each reset low for at least four cycles of its own
clock. The wire from each reset pin to the first stage of its synchronizer is
bounded to 937 ps.

The order of the two resets is free. Either can be asserted or released
alone, and what each does alone is given in *Solsona-NPU interface*, section
Resets. At power-up, start both clocks, assert both resets, and release them
in either order. Software must then read ``STATUS.CORE_RESET`` = 0 before it
writes a command, because a command written while the core domain is in
reset gets SLVERR. A layer start accepted after a core reset waits inside the
tile until all four partitions are out of reset.

Port budgets
------------

The budgets below are the delays outside the tile. Each is counted from the
mean clock arrival at the tile's port registers, not from the clock pin. An
input budget of 420 ps lets the data reach the pin up to 420 ps after the
clock edge reaches those registers, and an output budget of 420 ps leaves
that much time after the pin to your capturing register. When you time the
SoC, use the pin arcs of the Liberty views instead. Every input is budgeted
with a ``BUFx4_ASAP7_75t_R`` driver and every output with 10 fF, and every
minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input / output
     - ``shift`` input / output
   * - ``rd_valid``, ``rd_data``, ``rd_last`` / ``rd_ready``
     - ``core_clk``
     - 420 ps / 420 ps
     - 3.0 ns / 3.0 ns
   * - ``wr_ready`` / ``wr_valid``, ``wr_data``, ``wr_last``
     - ``core_clk``
     - 420 ps / 420 ps
     - 3.0 ns / 3.0 ns
   * - ``s_axil_*``
     - ``cfg_clk``
     - 900 ps / 900 ps
     - 3.0 ns / 3.0 ns
   * - ``irq``
     - ``cfg_clk``
     - output 900 ps
     - output 3.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]`` / ``scan_out[6:0]``
     - ``core_clk``
     - 420 ps / 420 ps
     - 3.0 ns / 3.0 ns
   * - ``scan_in[7]`` / ``scan_out[7]``
     - ``cfg_clk``
     - 420 ps / 420 ps
     - 3.0 ns / 3.0 ns
   * - ``core_rst_n``, ``cfg_rst_n``
     - own domain
     - input 0, wire bounded to 937 ps
     - input 0, wire bounded to 937 ps

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, so in functional
operation you must tie both low. Mode ``shift`` leaves both free. The tester
switches ``scan_en`` between shift and capture at the shift rate, so its
paths are timed from its 3.0 ns budget against the 10 ns shift clock, for
setup at the slow corner and hold at the fast corner. ``test_mode`` stays
free because the timer passes no clock edge through a clock gate whose test
enable is held at 1.

``wr_valid``, ``wr_data`` and ``wr_last`` are not plain register outputs.
They are selected from the write stream's four-entry output queue by its
read pointer and entry count, both registers, so each output path holds one
multiplexer level (``wr_valid`` a compare of the count) behind the queue
registers. Their budget covers that logic. Every other output comes
straight from a register, except ``s_axil_rresp``, which is tied to OKAY.

Run t8 measured the tile's port registers up to 60.0 ps from their mean
arrival at the slow corner, against the sign-off limit of 46.85 ps, so a port
path can have up to 60.0 ps more or less time than its budget assumes
(estimate). The closure run gives |fig-port-register-spread|.

Scan and test
-------------

Scan is full scan with SDFH flops. ``test_mode`` forces every clock gate open,
and ``scan_en`` selects the scan inputs. Hold ``test_mode`` at 1 during shift
and at 0 in functional operation. The SDFH flops have only an inverted output,
and every stage takes the inverted output of the stage before, so
``scan_out[k]`` repeats ``scan_in[k]`` after as many shift cycles as chain
``k`` holds flops, inverted when that number is odd.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - content
     - flops
   * - 0 to 3
     - ``core_clk``
     - chain ``k`` of ``u_cluster0``, ``u_cluster1``, ``u_cluster2`` and
       ``u_cluster3`` in turn (2,697 flops each, run b3)
     - 10,788, not inverted
   * - 4
     - ``core_clk``
     - the top's own ``core_clk`` registers
     - |fig-chain4-flops|
   * - 5
     - ``core_clk``
     - the top's own ``core_clk`` registers
     - |fig-chain5-flops|
   * - 6
     - ``core_clk``
     - the top's own ``core_clk`` registers
     - |fig-chain6-flops|
   * - 7
     - ``cfg_clk``
     - the top's ``cfg_clk`` registers
     - |fig-chain7-flops|

Chains never mix clocks. The two stages of a reset synchronizer stay together
and in order on one chain, and no chain ends on a first stage. The RTL wires
chains 0 to 3 from ``scan_in[3:0]`` through the four partitions to
``scan_out[3:0]``, and ``scan_en`` and ``test_mode`` straight to every
partition. The flow stitches the partitions' own chains and chains 4 to 7
after global placement, checks the links through the partitions, and adds a
buffer at each ``scan_out`` port. The clock tree stage orders each of these
chains again on the built tree (``flow/lib/scan_order.tcl``) and writes the
chain reports anew. The final netlist is therefore the
reference for chain order, and the chain report of the tile's flow gives each
chain's flops in order. The scan shift simulation passed all 8 chains of run
t8 and all 4 partition chains of run b3. On the closure run it gives
|fig-scan-shift|.

Hand-off views
--------------

``make views-npu_tile`` writes the tile's views to ``build/npu_tile/views``
after ``make views-pe_cluster`` has written the partition's to
``build/pe_cluster/views``. Both come from the final routed database of the
level.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``npu_tile.gds``
     - final layout, the four partitions' layout included
   * - ``npu_tile.lef``
     - abstract with pins and every occupied layer blocked
   * - ``npu_tile.v``
     - final netlist, with ``u_cluster0`` to ``u_cluster3`` as instances of
       ``pe_cluster`` (its netlist is ``pe_cluster.v`` of the partition's
       views)
   * - ``npu_tile_slow.lib``, ``npu_tile_typical.lib``, ``npu_tile_fast.lib``
     - timing models at the three corners below
   * - ``npu_tile_slow.spef``, ``npu_tile_typical.spef``,
       ``npu_tile_fast.spef``
     - parasitics of the final layout
   * - ``npu_tile_func.sdc``, ``npu_tile_shift.sdc``
     - constraints of the two sign-off modes, with clocks propagated

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - use in sign-off
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold, the corner that limits setup
   * - typical
     - TT, 0.70 V, 25 C
     - setup and hold, power at the peak workload
   * - fast
     - FF, 0.77 V, 0 C
     - setup and hold, the corner that limits hold

Each Liberty model is written in a session of its own with only that
corner's libraries loaded, because with several corners loaded every model
takes the slow clock-to-output. The model is written from the tile's
constraints without ``set_driving_cell``, which would add the clock port's
driver to every arc, with clocks propagated and both scan ports free. The
three SPEF files hold the same parasitics, because the kit has one set of
extraction rules. Every SRAM arc rests on the SRAMs' typical-only view at
all three corners, and every partition arc on the partition's views, so the
models are estimates.

Each SDC holds exactly what sign-off reads in its mode (*Solsona-NPU timing
constraints*, section Modes). Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0. Mode ``shift`` redefines both clocks at 10 ns, sets every
port budget except the resets to 3.0 ns on its own clock, and leaves
``scan_en`` and ``test_mode`` free, so the scan enable and test mode trees
are timed at the shift clock. The flow's own exceptions, a setup false path
on both ports and multicycle pairs on ``scan_en``, serve only its repair and
are not in the views.

Known limits of this release
----------------------------

A layer has at most 16 input channels (design review finding DR-14). A layer
with fewer is run as a 16-channel layer whose missing channels have zero
weights, at the cycle count of a 16-channel layer. Deeper layers need partial
sums kept across channel groups and double-buffered windows, which are not
built.

With release 1.2 and earlier, a register reset (``cfg_rst_n``) during a load
into a partition's filter SRAM or lane list clears the register block's
record that the load targets a partition, while the load goes on.
``LOAD_BUSY`` still reads 1, but a ``LAYER_START`` written before it reads 0
is accepted with OKAY, and the layer runs while the load writes. Filter reads
that meet a load write are lost, and a lane list load replaces the list under
the running lanes, so the layer's ofmap is undefined. Software for those
releases must wait for ``LOAD_BUSY`` = 0 after a register reset before it
starts a layer. Release 1.3's patched tile and every later release refuse
that ``LAYER_START`` with SLVERR and ``START_ERROR``, so they need no such
rule, and the ``cfg_reset`` testbench run covers the case with a filter
load.

The items that the first full pass (runs b3 and t8) left open are listed
below with their figures then and in the closure runs. Each is closed.

.. list-table::
   :header-rows: 1

   * - open item
     - limit
     - runs b3 and t8
     - closure run
   * - tile setup, func, slow corner
     - 0 ns or better
     - -0.025 ns at 5 endpoints from ``u_stream_in`` into the crossbar's
       ``xb_data`` registers, and -0.008 ns at 8 ``wr_data`` ports (t8,
       estimate)
     - |fig-tile-setup|
   * - tile hold, fast corner, func and shift
     - 0 ns or better
     - -0.010 ns at 10 endpoints, the register port's command toggles into
       ``u_stream_in`` (t8, estimate)
     - |fig-tile-hold|
   * - flat timing across both levels
     - 0 ns or better
     - setup -0.078 ns at the ``wr_data`` ports, hold -0.027 ns (t8)
     - |fig-flat-timing|
   * - DRC of the tile, 240 of 1,200 windows
     - no marker beyond a stock block's
     - passed (t8)
     - passed (t11); run t9 had drawn M7.W.2 (113 markers, 1.2 um M7
       straps) and M4.W.3 (805 markers at the SRAMs of the partition copies)
   * - slew at the slow corner, tile
     - 320 ps
     - 120 pins over, worst 439 ps on crossbar outputs, and ``scan_in[0]`` to
       ``scan_in[3]`` with no port buffer (t8)
     - |fig-tile-slew|
   * - slew at the slow corner, partition
     - 320 ps
     - 70 pins over, worst 394 ps on PE operand inputs of row 0 (b3)
     - |fig-partition-slew|
   * - port register spread at the slow corner
     - 46.85 ps from the mean
     - 60.0 ps (t8)
     - |fig-port-register-spread|
   * - register clock slew at the typical corner
     - 60 ps
     - 73 ps on three register-port flops behind one ``cfg_clk`` leaf
       buffer (t8)
     - |fig-clock-slew|
   * - static IR drop, tile and partition
     - 1.9% and 0.5%
     - as under Power (t8, b3)
     - |fig-tile-ir| and |fig-partition-ir|
   * - equivalence and RTL comparison, tile
     - equal
     - fail on names alone, the 16 partition ``scan_in`` pins that stitching
       rewired and 956 ``u_reduce`` flops named one bit off (t8)
     - |fig-equiv-rtl|
   * - bank read registers from the bank pins
     - 120 um
     - 151.4 um from the farthest bank, because the centre was widened for
       routing (t8)
     - |fig-read-register-distance|

The RTL of this release wires chains 0 to 3 through the partitions and
declares ``tree_carry`` and ``partial`` in ``reduce_tree`` as packed arrays,
which removes the causes of the two comparison failures. With the chains
wired in the RTL, stitching no longer joins ``scan_in[0]`` to ``scan_in[3]``
straight to the partitions' pins past the port buffering. The sign-offs of runs
b5 and t11 pass ``equiv`` and ``rtl`` with them. Run t8
timed the scan enable's transitions in neither mode, because its shift mode
held ``scan_en`` at 1. The closure run times them in mode ``shift`` and gives
|fig-shift-scan-en|.

On the routed tile the partitions' flops stand +6.8 ps and the ``cfg_clk``
registers +7.9 ps from the tile's ``core_clk`` registers at SS (run t27,
``scripts/measure.py``), within the specification's 15 and 20 ps. Release
1.0 (run t14) had +48.6 and +26.7 ps.

.. |fig-partition-run| replace:: b10
.. |fig-tile-run| replace:: t27
.. |fig-vdd-feed-points| replace:: 96 (four a bump)
.. |fig-vss-feed-points| replace:: 96 (four a bump)
.. |fig-pad-straps| replace:: four M9 straps of 1.8 um at a 4 um pitch
.. |fig-tile-power| replace:: 181.6 mW (run t27, typical corner, each partition at 35.76 mW)
.. |fig-partition-power| replace:: 35.76 mW (run b10, typical corner)
.. |fig-tile-ir| replace:: 1.81% on VDD and 1.79% on VSS (run t27, on the 50 um bump array, within the tile's 1.9%)
.. |fig-partition-ir| replace:: 0.24% on VDD and 0.33% on VSS (run b10, within the 0.5% share)
.. |fig-core-insertion| replace:: 432.3 ps mean at SS (run t27, sign-off's clock arrival; 462.9 ps with the late derate, scripts/measure.py)
.. |fig-cfg-insertion| replace:: 443.4 ps mean at SS (run t27, sign-off's clock arrival; 470.8 ps with the late derate)
.. |fig-partition-pin-arrival| replace:: 197.9 ps mean at SS with the late derate (run t27, scripts/measure.py)
.. |fig-port-register-spread| replace:: 34.9 ps from the mean at worst (run t27, sign-off clocks check, at most 46.85 ps)
.. |fig-chain4-flops| replace:: 1,366
.. |fig-chain5-flops| replace:: 1,366
.. |fig-chain6-flops| replace:: 1,365
.. |fig-chain7-flops| replace:: 206
.. |fig-scan-shift| replace:: every chain passes on the final netlists (runs b10 and t27)
.. |fig-tile-setup| replace:: +0.008 ns over every endpoint, outputs +0.009 ns, met (run t27)
.. |fig-tile-hold| replace:: +0.013 ns, met (run t27)
.. |fig-flat-timing| replace:: setup +0.008 ns, hold +0.010 ns, met (runs b10 and t27)
.. |fig-tile-slew| replace:: none over, worst 266 ps (run t27)
.. |fig-partition-slew| replace:: none, worst 276 ps (run b10)
.. |fig-clock-slew| replace:: 37.8 ps at worst at TT (run t27, sign-off clocks check)
.. |fig-equiv-rtl| replace:: both pass (runs b10 and t27)
.. |fig-read-register-distance| replace:: 153.4 um, within the 240 um of DR-15 (run t27)
.. |fig-shift-scan-en| replace:: met at SS and FF in mode shift (run t27)
