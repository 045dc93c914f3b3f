Solsona-NPU specification
=========================

Solsona-NPU is one convolution tile of a smart-camera SoC. It computes 3x3
convolution layers on INT8 activations and weights at 64 MACs a cycle, with
the few weights that do not fit INT8 kept as INT16 outliers and computed on
side lanes. The tile runs at 1.067 GHz on ``core_clk`` (0.937 ns), the
LPDDR5X command clock that it shares with the memory fabric, and is built in
ASAP7 as two levels:

* ``pe_cluster``, the partition, hardened once and placed four times as
  ``u_cluster0`` to ``u_cluster3``,
* ``npu_tile``, the top, which holds the global buffer, its crossbar, the
  reduction across partitions, the stream engines, the register block and the
  layer sequencer.

The pins, registers and formats are given in the interface document, and the
ports and timing between the units in the units document. The testbench and
its runs are described in the verification document, and the constraints in
the constraints document.

Dataflow
--------

The array of each partition has 4 rows and ``COLS`` = 4 columns of PEs and is
row stationary. Column ``j`` computes output row ``4*g + j`` of row group
``g``. PE row ``r`` holds the filter rows of local input channel ``m = r``,
one for each kernel row ``kr``, so that a PE holds ``q`` = 3 (channel, kernel
row) pairs for ``p`` = 2 output channels: 18 INT8 weights. It also holds one
window of three activations for each kernel row and two partial sums. A step
is the work of one output position ``x`` for one output-channel pair and takes
``p * q * 3`` = 18 cycles. At the end of a step the four partial sums of a
column are added, and the column gives two sums, one for each channel of the
pair, on consecutive cycles.

The four partitions take interleaved quarters of the 16 input channels
(channel ``c`` goes to partition ``c mod 4``) and run the same step commands
in the same cycles, and the top adds their column sums. The loop nest,
outermost first, is:

1. row group ``g`` (4 output rows),
2. output column ``x``,
3. output-channel pair ``kp``,
4. kernel row ``kr`` (with the input channel fixed by the PE row),
5. kernel column ``kc``,
6. output channel ``o`` within the pair.

The activation windows therefore stay in the PEs for all output channels of
one ``x`` (144 cycles at 16 output channels). During each step, the filter
rows of the next pair are read from the filter SRAM into a shadow copy in the
PEs (nine words a step), so that changing pairs costs no cycle. During each
``x``, the words of column ``x + 2`` are sent to the shadow activations, and a
shift at the end of ``x`` moves every window by one column.

Supported layers
~~~~~~~~~~~~~~~~

A layer has exactly 16 input channels, four for each partition, and 2 to 16
output channels. Each PE row holds one local channel with its three kernel
rows, and each column adds its four partial sums into one column sum at the
end of every step, which the reduction requantizes to INT8 at once. The
array therefore has no place for the full-width sums of a second group of
input channels. A 3x3 layer with 32 input channels would have to reload the
windows within each step (18 bus cycles for every 18 MAC cycles, with no
spare window to load into) and would run at about 32 MACs a cycle.

Deeper layers need two changes that are not built: the PEs keep their
partial sums across input-channel groups and add down the column only after
the last group, and each PE gets a second set of windows, so that the next
group's activations load while the current group computes. Both change the
PE storage and the sequencer, and the reduction's 10-cycle bound is
unaffected. The register block has no field for the input channel count.

Outlier path
~~~~~~~~~~~~

A weight that does not fit INT8 holds 0 in the array and is carried, as an
INT16 weight with its position, in a lane list. Each partition has two lanes,
each with its own 64-entry list, an INT16 x INT8 multiplier and a copy of the
activations of columns ``x - 1`` to ``x + 2``, captured from the same ifmap
bus as the array. A lane makes one MAC a cycle, four for each entry (one for
each output row). The lanes finish each output-channel pair together, add
their partial corrections in registers, and write them once into the
correction SRAM (256 x 32), which holds an address for each output (row,
column slot, channel) of four column positions. ``column_fold`` reads the
eight corrections of a step before its column sums arrive and adds them.

A lane can work one column ahead of the array, once every word of the column
after the next has arrived. This lets a lane absorb output-channel pairs that
carry more outliers than average. When the corrections of a step are not
ready by its MAC cycle 12, the partition raises ``sts_hold``, and the tile
sequencer stops issuing MAC cycles to all four partitions at once, so their
column sums stay aligned for the reduction.

At 10% outliers, spread at random, each partition has about 58 entries at
16 output channels, 29 a lane, and a lane needs about 116 of its 144 cycles
at each ``x``. A layer whose outliers in one partition do not fit two lists of
64 runs as several layers over groups of output channels.

Top
~~~

The global buffer holds eight banks of 256 x 64 bits. Ifmap words are read
through the crossbar to the partitions, 24 reads for each column, each word
going to two partitions. The reduction adds the four partitions' column sums,
requantizes them to INT8 and assembles each step's eight results into one
word, which it writes into the global buffer. One layer's ofmap is then the
next layer's ifmap without a transpose. The stream engines load the global
buffer, the filter SRAMs and the lane lists from the fabric's read stream and
drain the global buffer to the write stream, two words a beat.

Pipeline bounds
---------------

Two pipeline bounds are fixed by the requirements.

The global-buffer read passes the bank select and the crossbar into the
crossbar's output register in the cycle after the SRAM access, with no
register between. The path is the SRAM's clock-to-output (218 ps, plus 10%
because the SRAM has a typical view only), an 8:1 bank select, a 2:1 half
select and at most 120 um of wire, about 400 ps in all. The banks therefore
stand within 120 um of that register.

A partition's column sum reaches its global-buffer write in at most 10
cycles from the partition's ``col_`` register. The count is at the limit,
because a 4-way add of 32-bit sums does not fit one cycle at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - top input register
     - 1
   * - 4-way adder tree (carry-save, then one 32-bit add)
     - 2
   * - requantization (multiply over two cycles, then round and shift)
     - 3
   * - word assembly with ReLU and saturation (the two channels arrive on
       consecutive cycles)
     - 2
   * - write request (reduction writes have the first priority, so they never
       wait)
     - 1
   * - bank write
     - 1
   * - total
     - 10

The radix-4 digits of ``SCALE`` are recoded once at the layer's start into
registers of ``reduce_tree``, one copy for each column, so that the first
multiplier stage starts from local registers. The data registers of the
reduction carry no reset, because every one of them is qualified by a valid
register that does, and a reset on each of them failed timing on the reset
tree.

An assertion in ``reduce_tree`` checks this bound in every testbench run.

Throughput
----------

The reference layer (16 x 16 ifmap, 16 input and 16 output channels, 3x3,
stride 1, same padding) has 589,824 MACs, or 9,216 cycles at 64 MACs a cycle.
The requirement of 85% allows 10,842 cycles, that is 54.4 MACs a cycle. The
overheads are the column preload at the start of each row group (two columns
of 24 reads), the shift between columns and the holds. The testbench measures
the layer from its start command to its done interrupt with operands already
in the global buffer and the filter SRAMs and prints ``FIGURE
macs_per_cycle``.

Clocks and resets
-----------------

``cfg_clk`` is the SoC's divide-by-two of ``core_clk``, and both are timed
together with aligned rising edges, so paths between the register block and
the core are single-cycle paths of 0.937 ns without synchronizers. The
``cfg_clk`` tree is balanced to the ``core_clk`` tree at the register block.
Because the core does not know the phase of ``cfg_clk``, commands cross as
toggles and events as levels that software clears.

Each reset pin passes a two-flop synchronizer in its own domain, and every
other register has a synchronous reset, because ASAP7's scan flops have no
asynchronous clear. Every clock gate's enable includes its domain's reset, so
that gated registers see clock edges during reset. What each reset does alone
is given in the interface document.

Test
~~~~

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode ``shift``
holds both at 1 with both clocks at 100 MHz. Scan is full scan with SDFH
flops, whose only output is inverted, so each chain inverts at every stage.
``pe_cluster`` has four chains. On ``npu_tile``, chain ``k`` (0 to 3) passes
chain ``k`` of ``u_cluster0`` to ``u_cluster3`` in turn, chains 4 to 6 hold
the top's ``core_clk`` registers and chain 7 its ``cfg_clk`` registers.
Every PE, lane and global-buffer bank has its own clock gate, and
``test_mode`` forces every gate open.

Floorplans
----------

Partition
~~~~~~~~~

The partition is 145.6 x 121.5 um (run p4), an outline of 1.2:1 at 56%
utilization (standard cells, taps and macros over the core, after placement
with scan flops and before the clock tree). Every signal pin is on the south edge on
M5, with ``core_clk`` at its middle and the ``xb_`` and ``col_`` pins toward
the east end. The filter SRAM stands against the west edge, mirrored so that
its pins face the array. The correction SRAM and the two lane SRAMs stand
against the east edge with their pins facing west, and ``column_fold`` lies
at the south-east corner under the ``col_`` pins. The PE array fills the
middle. Macro halos are 2 um. The grid has M1 and M2 rails and M5 and M6
straps, and the M6 straps are the supply pins. Signals route on M2 to M6.

Tile
~~~~

The four partitions stand in one row along the north edge with at most 12 um
of plain channel between them, ``u_cluster0`` and ``u_cluster1`` at R0 and
``u_cluster2`` and ``u_cluster3`` mirrored, so that every partition's
``xb_`` and ``col_`` pins face the centre. A band 66 um tall along the
south edge holds the top's logic and the eight banks, in two groups of four
either side of the centre, in pairs that face each other across a shared pin
channel. The crossbar, the reduction and the stream engines sit at the
centre, under the boundary between ``u_cluster1`` and ``u_cluster2``. The
``rd_`` and ``wr_`` pins and ``core_clk`` are at the middle of the south edge,
and the AXI4-Lite pins, ``irq``, ``cfg_clk`` and ``cfg_rst_n`` on the west
edge. The global route of run t6 overflowed with 10 um pin channels and a
32 um centre. Each pair's shared pin channel is now 19.968 um wide, which is
four half pitches of the M5 and M7 straps, and every bank pin edge stands
midway between two straps, so that no strap or its via stack runs beside a
column of bank pins. Rows end 5 um short of every macro in x, so that the
139 M4 signal pins of a bank escape clear of cell pins. The banks sit 24 nm above
the core's edge, which puts their M4 pins on tracks. Neighbouring pairs stand
1.5 um apart, back to back, and the centre between the groups is 61.4 um
wide, of which 51.4 um has rows. The tile is 597.456 x 190.080 um (run t8).

Power
~~~~~

The tile is fed from VDD and VSS bumps on a 50 um pitch for each rail, the
VSS lattice offset by 25 um in x and y from the VDD lattice, whose first bump
is at (25, 25) um. Each bump is a 16 um square pad, and at least two M9 straps
of its rail pass under every pad. M7 straps join the partitions' M6 pins and
the band's grid. M8 and M9 carry only power. The static drop limit of 3% at
1.25 times peak power is 2.4% at the peak workload's power, shared as 0.5%
for the partition and 1.9% for the tile.

First synthesis and the choice of COLS
--------------------------------------

``COLS`` is 4. The activation word holds one column position of four rows,
so only 4 columns fill a word, and 3 columns would give 48 MACs a cycle,
below the throughput limit. The first synthesis therefore decided nothing
about ``COLS``. It gave these counts (ASAP7 cells, synthesized, scan flops
not yet swapped in), which lie far above the estimates:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - first synthesis
     - at placement (run)
   * - ``pe_cluster``
     - 26,000
     - 80,153
     - 57,356 synthesized, 55,526 placed (p4)
   * - ``npu_tile``, own cells
     - 15,000
     - 33,480
     - 32,042 synthesized, 34,515 placed (t2)

The partition's count fell by a quarter once each register group of a PE was
clocked through its own clock gate instead of an enable multiplexer on every
bit. Both levels stay within the bound of 1.5 times the planned cells. Their
areas do not: the partition's core is about 17,300 um2 at 56% (145.6 x 121.5
um), and the tile about 597 x 179 um. The main cost is the registers, about
10,800 scan flops in each partition.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - partition core
     - about 17,300 um2
     - about 9,700 um2 of cells and macros at 56% (run p4)
   * - partition macros
     - 1,229 um2
     - 16.72 x 42 + 8.36 x 42 + 2 x 14.63 x 6 um
   * - filter SRAM use
     - 72 of 256 words
     - 576 bytes at 16 output channels
   * - lane list use
     - about 29 of 64 entries
     - 10% of 576 weights, split over two lanes
   * - global buffer use
     - 1,024 of 2,048 words
     - 512 ifmap and 512 ofmap words for the reference layer
   * - partition hold margin
     - 6 ps
     - kept for flat timing across both levels
   * - placed setup margin
     - 47 ps
     - 5% of the period, with scan flops, clock gates, OCV and uncertainty

RTL freeze
----------

The RTL was frozen at commit ``7ca2861``, the last change under ``rtl/``
then. The second review of the plan (DR-11 to DR-14) called for no RTL
change. From the freeze on, an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

.. list-table::
   :header-rows: 1

   * - commit
     - unit
     - change
     - reason
   * - ``5b5aeaf``
     - ``stream_out``
     - the output queue became a ring of four entries with read and write
       pointers, so that ``wr_ready`` no longer enables the 512 data
       registers
     - the top's clock-tree run missed setup by 79 ps at SS from
       ``wr_ready`` into the queue's data registers

Coverage of lines and branches (at least 90%) runs in CI with the mutants.
