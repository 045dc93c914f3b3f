Verification
============

The tile is verified at its pins by one self-checking testbench,
``tb/npu_tile_tb.sv`` (module ``npu_tile_tb``), against a reference model
written in Python from the interface document. The bench holds no arithmetic
of its own. Every layer, memory image and expected ofmap word comes from case
files that the model writes into ``tests/cases/``, and the bench compares what
the tile drains on its write stream with those words. A run is selected with
plusargs and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the reason.

Reference model
---------------

``model/npu_model.py`` computes a layer as the interface document defines it.
It convolves the INT8 ifmap with the full weights, INT16 outliers included,
and requantizes the 32-bit sums. From the same layer it builds the images that
you load into the tile:

* the ifmap words in the activation word format,
* the filter SRAM image of each partition, with 0 in place of every outlier,
* the lane lists of each partition, split between its two lanes so that every
  output-channel pair is balanced, in ascending order of ``k div 2``,
* the expected ofmap words.

The model checks itself by rebuilding every sum from those images alone (the
INT8 products of each partition's filter bytes plus the corrections of both
lanes) and comparing the result with the direct convolution. Run
``python3 model/npu_model.py`` for this check, the requantization examples and
the figures of the reference layer (589,824 MACs, 9,216 cycles at 64 MACs a
cycle, 10,842 cycles allowed).

Outliers are drawn with magnitudes from 129 to 2,047, and one in ten from
2,048 to 32,767. ``SCALE`` and ``SHIFT`` of a random case map the 90th
percentile of the absolute sums to 100, so that most outputs spread over the
INT8 range and the largest saturate.

Cases
-----

``python3 model/gen_cases.py`` rewrites every file in ``tests/cases/`` and
prints the spread of each case's outputs. Commit the files together with any
change of the model or the generator.

.. list-table::
   :header-rows: 1

   * - case
     - layer
     - purpose
   * - ``workload_seed1``, ``workload_seed2``
     - 16 x 16, K = 16, 10% outliers at random
     - reference workload
   * - ``chain_first``, ``chain_second``
     - 6 x 8, K = 16 with ReLU, then K = 8 on its ofmap
     - chained layers
   * - ``small``
     - 8 x 4, K = 4, 10% outliers
     - resets, backpressure and register runs
   * - ``wide``
     - 16 x 4, K = 8, 10% outliers
     - bank contention
   * - ``cluster``
     - 8 x 4, K = 4, 24 of 72 weights of one pair in partition 0 are outliers
     - holds for lane backlog, core reset during a hold
   * - ``cluster_no_lists``
     - the ``cluster`` layer with its outliers dropped
     - a layer started in the first cycle after a core reset, which empties
       the lane lists
   * - ``cluster_late``
     - 4 x 4, K = 4, 16 outliers in pair 1 of partition 1 and none in pair 0
     - corrections of a later pair that are not ready when an earlier layer
       has left its fold banks full, and with padded lane lists a hold that
       partition 1 raises alone
   * - ``both_lanes``
     - 8 x 4, K = 4, outputs whose corrections come from both lanes
     - lane sum before the correction store
   * - ``late_corrections``
     - 6 x 4, K = 16, 10 outliers in every pair of every partition, split 8
       and 2 between the lanes, the heavier lane alternating from pair to
       pair
     - corrections that finish as late as the hold allows, at every step
   * - ``overflow``, ``pass_0``, ``pass_1``
     - 8 x 4, K = 16, 129 outliers in channels 0 and 4, then two passes of K = 8
     - list overflow and layers in passes
   * - ``phase_a`` to ``phase_d``
     - 2 to 7 columns, K = 2
     - layers of different lengths
   * - ``phase_e``
     - 4 x 4, K = 2, 10% outliers
     - W1C of ``LAYER_DONE`` at the end of a layer
   * - ``skewed_lanes``
     - 16 x 16, K = 16, 230 outliers: 84 in partition 3, 49, 49 and 48 in
       partitions 0 to 2, 42 entries in each lane of partition 3
     - throughput with one partition's lanes loaded well above the others
   * - ``full_lanes``
     - 16 x 16, K = 16, 230 outliers: 128 in partition 0, 34 in each other
       partition, 64 entries in each lane of partition 0
     - throughput with full lane lists
   * - ``edge_small``, ``edge_extreme``
     - ``SHIFT`` 0 with ReLU and unaligned bases, then one column, K = 6,
       ``SHIFT`` 31 and INT16 extremes
     - format edges

In ``skewed_lanes`` and ``full_lanes`` the outliers of each partition are
spread evenly over its eight output-channel pairs, and the model splits each
pair evenly between the two lanes, so that a lane of partition 0 in
``full_lanes`` holds 8 entries of every pair. The generator fails if either
case has other than 230 outliers or other than the stated entries in the lanes
of its heavy partition.

The lane lists of ``late_corrections`` are not split by the model, because
the case needs them unbalanced. The generator therefore rebuilds the layer's
sums from these lists and fails if they differ from the convolution. Both
lanes carry 40 entries, that is 160 lane cycles for each 144 array cycles of
an ``x``, and all four partitions carry the same load. The lanes fall behind
at every step, so each step's MAC cycles wait in a hold until its corrections
are read into the fold. The generator also requires that, for every step of
every partition, the ofmap changes when that step's corrections are dropped
or replaced by those of the step before. A correction that is lost or read
too early therefore shows in the drained ofmap, although the bench cannot see
the correction store.

A case file holds 128-bit rows as 32 hexadecimal digits, read with
``$readmemh``. Its first line names the generator.

.. list-table::
   :header-rows: 1

   * - rows
     - content
   * - 0
     - [31:0] number of loads, [63:32] first ofmap row, [95:64] ofmap words,
       [127:96] MACs of the layer
   * - 1
     - [31:0] ``LAYER_SHAPE``, [63:32] ``IFMAP_BASE``, [95:64] ``OFMAP_BASE``,
       [127:96] ``REQUANT``
   * - one a load
     - [31:0] ``LOAD_CTRL``, [63:32] first beat row, [95:64] beats
   * - beats
     - the read-stream beats of every load, in order
   * - ofmap
     - the expected ofmap words from ``OFMAP_BASE`` up, two a row, the lower
       address in [63:0]

Testbench
---------

The bench generates ``core_clk`` with the period given by ``+period_ns``
(0.937 ns by default) and toggles ``cfg_clk`` at every rising edge of
``core_clk``, so that both start together. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0. The bench samples the tile's outputs at rising
edges and drives its inputs at the following falling edge of ``core_clk``.

A fabric model serves both streams. The read side offers the staged beats of
a load, with random gaps if a run asks for them, and puts random data on
``rd_data`` while ``rd_valid`` is low. The write side drives ``wr_ready``,
with random gaps if asked, and compares every beat that it takes with a shadow
of the global buffer. The shadow follows every buffer load and every layer,
so any drained word can be checked, and a word that a core reset may have cut
short is allowed its old or its new value. An AXI4-Lite master on ``cfg_clk``
serves register accesses one write and one read at a time.

These checks run in every cycle of every run:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - read stream
     - ``rd_ready`` is high outside a load (from the ``LOAD_START`` write
       until 8 cycles after the beat with ``rd_last``)
   * - write stream
     - a beat arrives with no drain running, ``wr_last`` is wrong, a word
       differs from the shadow, or a beat that waits for ``wr_ready`` changes
   * - core reset
     - ``rd_ready`` or ``wr_valid`` is high from the fourth ``core_clk`` edge
       with ``core_rst_n`` low
   * - register reset
     - any AXI4-Lite ready or valid output, or ``irq``, is high from the
       fourth ``cfg_clk`` edge with ``cfg_rst_n`` low
   * - AXI4-Lite
     - a response comes before its request was accepted, or a response that
       waits for ``bready`` or ``rready`` changes
   * - watchdog
     - a run is still going after 30,000 ``core_clk`` cycles (40,000 for
       ``core_reset``, 50,000 for ``outliers``, 60,000 for ``workload``,
       120,000 for ``phases``)

Runs
----

Run the bench from the project root. Select a run with ``+test=NAME``, and
the workload case and the random gaps with ``+seed=N`` (1 by default).

.. list-table::
   :header-rows: 1

   * - plusargs
     - what the run checks
   * - ``+test=workload +seed=1``
     - The reference layer from operands already loaded through the read
       stream. Prints ``FIGURE macs_per_cycle``, fails below 54.4, reads
       ``LAYER_CYCLES`` and checks the ofmap. Its activity is the peak
       workload for power.
   * - ``+test=workload +seed=2``
     - The same with the second random layer.
   * - ``+test=chained``
     - Two layers, the ofmap of the first left in the buffer as the ifmap of
       the second. Both ofmaps are checked.
   * - ``+test=core_reset``
     - The whole buffer is filled first. A core reset in mid-layer while a
       load and a drain run, the status in reset, ``LAYER_START``,
       ``LOAD_START`` and ``DRAIN_START`` refused with SLVERR and
       ``START_ERROR``, a ``LAYER_START`` accepted in the first cycle after
       the reset ends and its ofmap, which lacks the outliers because the
       reset emptied the lane lists. Then a second core reset in
       mid-layer with no start after it, no write-stream beat, ``STATUS`` 0,
       the whole buffer drained and checked, and an exact rerun after the
       lists are loaded again. Last, a third core reset after every
       operation has completed, with every command and clear toggle at 1 and
       the registers pointed at untouched words (see Resets and command
       toggles). A
       ``DRAIN_START`` in the first cycle after it sends exactly its 32 beats,
       no layer or load follows, the whole buffer is unchanged, and the next
       loads and layer run as usual.
   * - ``+test=cfg_reset``
     - The whole buffer is filled first. A register reset while a layer, a
       load and a drain run. A write and a read presented in the first
       ``cfg_clk`` cycle after it are served, registers read their reset
       values, the load and the drain complete with their beats, the layer
       completes with ``irq`` low, ``LAYER_DONE`` reads 1, ``irq`` rises once
       ``IRQ_ENABLE`` is set again, the ofmap is exact, nothing else starts
       and the whole buffer is checked. Then a second register reset after a
       layer, a load and a drain have completed with their done bits still
       set and every toggle at 1. A ``DRAIN_START`` and a ``STATUS`` read in
       the first ``cfg_clk`` cycle after it are served, the read shows the
       three done bits, ``LAYER_DONE`` and ``LOAD_DONE`` stay set, no layer or
       load starts, the whole buffer is unchanged, and the next loads and
       layer run as usual. Last, a register reset during a filter load, with
       a ``LAYER_START`` that must be refused (see below).
   * - ``+test=backpressure``
     - Random gaps on ``rd_valid`` and ``wr_ready`` (40% each), beats offered
       before any load is armed, a 40-cycle stall in mid-load and in
       mid-drain, and the layer's ofmap.
   * - ``+test=axi``
     - ``ID``, ``CTRL`` reading 0, every RW field written and read back (once
       with ``wstrb`` 0), unlisted addresses, a write and a read of one
       register accepted together, multi-bit ``CTRL`` refused, W1C, ``irq``
       against ``IRQ_ENABLE``, busy bits from the write response, refused
       loads, drains and layers, held ``bready`` and ``rready``, and a layer
       whose registers are rewritten while it runs. Then the W1C sweeps of
       ``LOAD_DONE`` and ``DRAIN_DONE`` (see below).
   * - ``+test=contention``
     - A buffer load and a drain of words that the layer does not touch, both
       run while the layer runs. A filter load during the layer is refused.
       All words are checked.
   * - ``+test=outliers``
     - The ``cluster``, ``cluster_late``, ``both_lanes`` and
       ``late_corrections`` cases, in that order without a reset between
       them, with ``cluster_late`` run a second time on padded lane lists
       (see below). Then ``skewed_lanes`` and ``full_lanes``, each loaded
       before its start and timed like the workload. Each checks its ofmap,
       prints ``FIGURE skewed_lanes_macs_per_cycle`` or ``FIGURE
       full_lanes_macs_per_cycle``, and fails above 10,842 cycles from its
       start to its interrupt.
   * - ``+test=list_overflow``
     - A 65-entry lane list sets the list error of partition 0 and
       ``LIST_ERROR``, and ``LAYER_START`` is refused. A core reset clears the
       error and a reload of the lists clears it again. The same layer then
       runs as two passes, both checked.
   * - ``+test=phases``
     - Four layers of different lengths, each started twice after different
       delays. Each start gives exactly one layer and one interrupt, a second
       start during the layer is refused, and ``LAYER_CYCLES`` must end on
       both parities over the run. Then the W1C sweep of ``LAYER_DONE`` on
       ``phase_e`` (see below). A last layer of over 65,536 cycles (232
       columns, K = 16) checks the upper half of ``LAYER_CYCLES``.
   * - ``+test=formats``
     - ``SHIFT`` 0 with ReLU, unaligned ``IFMAP_BASE`` and odd ``OFMAP_BASE``,
       a one-column layer with ``SHIFT`` 31, ``SCALE`` 65,535 and INT16
       extremes, decoy lane lists replaced by the real ones, filter images
       loaded in two parts, and a load and a drain that wrap around the end
       of the buffer.

For the second ``cluster_late`` layer the bench adds 24 entries of weight 0
to pair 1 of each lane list of partition 1, at positions that the case leaves
free, after that pair's own entries. They change no sum, so the expected
ofmap is the case's own. The lanes of partition 1 then need about 64 cycles
for pair 1 of every column while the array needs 36 for the column, so
partition 1 alone raises ``sts_hold`` at every pair 1 step, for 39 to 46
cycles each. All four partitions hold together only at the first step of the
layer. The layer starts with the fold banks that the first ``cluster_late``
layer left full. A partition that lowers its hold before the step's
corrections are in its fold, or that takes a bank of the previous layer as
loaded, folds wrong corrections into the ofmap or never ends the layer.

The last case of the ``cfg_reset`` run checks the layer start after a
register reset in a filter load. It overwrites the filter image of partition 0 and the ofmap words of ``small``
with random data, starts the real filter load of partition 0 and holds the
read stream after four of its nine beats. A register reset is then applied
and released. A ``LAYER_START`` written while ``LOAD_BUSY`` still reads 1 must
get SLVERR and set ``START_ERROR``, and ``LAYER_BUSY`` and ``LAYER_DONE`` must
stay 0 while the load is held for 300 more cycles. Once the load ends with
``LOAD_DONE``, a ``LAYER_START`` must be accepted and the drained ofmap must
match the model. Release 1.2's RTL fails the run at the SLVERR check.

Note that ``cfg_clk`` has only one phase relation to ``core_clk``, so a
register write always lands on the same ``core_clk`` phase. The ``phases``
run therefore varies the delay before each start and the length of each
layer, and uses the parity of ``LAYER_CYCLES`` to show that layers ended on
both phases.

W1C at the edge that sets a done bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A W1C of a done bit applied at a ``cfg_clk`` edge must keep the bit when the
core sets it at that edge or later, and clear it when the core set it earlier,
whatever the bit held before. A register write is applied two ``core_clk``
cycles after its handshake. The bench therefore measures once how many cycles
a write posted on a ``cfg_clk`` edge takes to its handshake, and then posts
each W1C so that it is applied at a known edge.

Each sweep moves the event that sets the bit across that edge and runs every
position twice, once with the bit set before the operation and once with it
clear. Both runs must end with the same bit, and ``irq`` must follow it.
Across the sweep the W1C must first clear the bit and then keep it, with a
single change, which also shows that the window held the edge at which the
bit is set.

.. list-table::
   :header-rows: 1

   * - bit
     - run
     - operation
     - what moves
     - positions
   * - ``DRAIN_DONE``
     - ``axi``
     - one-beat drain of words ``0x640`` and ``0x641``
     - the take of the beat, through ``wr_ready``
     - take from 3 cycles before to 2 cycles after the W1C's edge
   * - ``LOAD_DONE``
     - ``axi``
     - one-beat buffer load of the same words
     - the take of the beat, through ``rd_valid``
     - take from 4 cycles before to 1 cycle after the W1C's edge
   * - ``LAYER_DONE``
     - ``phases``
     - the ``phase_e`` layer
     - the W1C, in steps of two cycles
     - from 6 cycles before to 4 cycles after the start's handshake plus
       ``LAYER_CYCLES`` plus two

A drain sets ``DRAIN_DONE`` at the take of its last beat, which the pins show,
so that sweep also checks the rule itself. ``DRAIN_DONE`` must read 1 exactly
when the take is at the W1C's edge or later, and with the bit set before and
the take at that edge ``irq`` must not fall. The edges that set ``LOAD_DONE``
and ``LAYER_DONE`` lie inside the core, so those sweeps rest on the comparison
of the two runs. The layer starts on a ``cfg_clk`` edge, so its W1C can meet
its end only when ``LAYER_CYCLES`` is even, and the run fails if it is odd.

Resets and command toggles
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each command and each done clear flips a toggle in the register block, and
the core keeps a copy of each toggle to see the change. A register reset
returns the toggles to 0, and a core reset must not disturb the copies. After
an even number of commands every toggle is back at 0, so a reset there cannot
show a command that the reset starts by mistake. The bench therefore counts the
commands that are answered OKAY and the done bits that it clears. The
``core_reset`` and ``cfg_reset`` runs fail unless every start count is odd
before their first reset (in mid-traffic) and before their reset after
completion, and every clear count is odd before the latter. The counts
restart at 0 with each register reset.

Before the core reset after completion, the bench points ``OFMAP_BASE``,
``LOAD_CTRL`` and ``DRAIN_CTRL`` at words that nothing else touches, so that
a command run by mistake writes or reads there. After the register reset the
registers hold their reset values. Until the next requested command the
bench then fails on any of these:

* ``rd_ready`` high (the read stream check),
* a write-stream beat beyond the requested drain,
* ``irq`` high, with ``LAYER_DONE`` and ``LOAD_DONE`` enabled (core reset) or
  ``IRQ_ENABLE`` cleared (register reset),
* a busy bit in ``STATUS``, read every 20 cycles for 400 cycles, or a done bit
  that appears or, after the register reset, disappears,
* a changed word anywhere in the buffer, drained whole afterwards.

Throughput
----------

The workload run loads the ifmap, the four filter images and the eight lane
lists through the read stream first. It then counts ``core_clk`` cycles from
the rising edge that completes the ``LAYER_START`` write handshake to the
rising edge after which ``irq`` is high for ``LAYER_DONE``, and prints the
layer's MACs over that count with two decimals. This count includes the
register path on both ends, so it is a few cycles longer than
``LAYER_CYCLES``. The run fails if ``LAYER_CYCLES`` is larger than the count
or shorter than the MACs over 64. It also prints ``FIGURE layer_start_ns``
and ``FIGURE layer_end_ns``, which bound the layer for a power window.

Limits of the bench
-------------------

The bench sees only the pins, so the following are not checked:

* the edge at which the core sets ``LOAD_DONE`` or ``LAYER_DONE``, which
  the W1C sweeps reach only through their results,
* the order in which the banks serve colliding requests (only the data is
  checked),
* whether the core reset of ``core_reset`` falls in a hold (the ``cluster``
  case holds often, but the bench cannot see it),
* the order of writes and reads on the correction SRAM's single port, and
  whether ``column_fold`` reads a step's corrections after their last write.
  The ``late_corrections`` case shows a wrong correction in the ofmap, and
  the assertions in ``column_fold`` and ``cluster_seq`` check that a step's
  sums and its last MAC cycle wait for its corrections. A bench may not bind
  a checker into the design, because it also runs on netlists.
* wrap of a filter load around address 255,
* the partition's ``sts_busy`` and ``sts_backlog``, which the tile leaves
  unconnected.

A requantized output changes only when a fault moves its sum by about one
output step, ``2**SHIFT / SCALE``. In most random cases this step is 20,000 to
30,000, one or two full-scale INT8 products, so an error in a single product
of a single output can pass unseen. A datapath fault touches many outputs and
shows. The ``edge_small`` case (step 1) and ``phase_a`` (step about 1,000)
resolve single products.

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off mutation check of the release 1.4 RTL leaves four survivors at
the tile and five at the partition, so all 12 bench runs pass with each of
them in place. Their effect was found by applying the mutant by hand to a copy
of the RTL, with the RTL assertions removed as the check removes them. No test
was added for these nine. Seven change nothing that the specification
defines. The table also keeps two partition mutants that this check did not
draw, in code that moved unchanged from ``outlier_lane`` into ``lane_window``.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - why no run sees it
   * - tile, ``reduce_tree`` line 251
     - ``product_valid`` stays 1 out of reset
     - only the channel-0 bytes of ``reduce_data`` change in idle cycles,
       and a write request always follows a real channel-1 cycle
   * - tile, ``axil_regs`` line 127
     - read address taken when ``read_ready`` is low
     - AXI4-Lite holds ``araddr`` until the handshake, so the address
       sampled one cycle early is the same
   * - tile, ``column_fold`` line 84
     - ``next_tag`` not cleared by reset
     - it is read only once a done bit is set, and the first ``win_clear``
       of every layer clears it
   * - partition, ``sram_256x32`` line 12
     - correction store written on every cycle
     - each fold read also writes the old word back, and the lanes rewrite
       that address before its done bit allows another read
   * - partition, ``pe`` line 72
     - one weight shadow not cleared by reset
     - the prime at the start of every layer rewrites every shadow group
   * - partition, ``pe`` line 211
     - partial sums of one PE not cleared by reset
     - the first MAC cycles of every step restart both sums
   * - partition, ``pe_array`` line 234
     - the column-sum clock gate loses its reset term, so the column sums
       keep their value through a core reset and take the cleared partial
       sums one cycle after it ends
     - ``col_data`` carries the sums from before the reset in the first
       cycle after a core reset, with ``col_valid`` low. ``col_data`` is
       defined only with ``col_valid``, and the tile's reduction takes it
       into data registers that only the valid bits qualify. Every tile
       output is the same in every cycle of all 12 runs
   * - partition, ``lane_window`` line 50, not drawn in this check
     - one byte of window slot 3 takes the ifmap bus during a clear
     - the bus is zero in every cycle without a word, and no word reaches a
       partition in a clear cycle
   * - partition, ``lane_window`` line 49, not drawn in this check
     - one byte of slot 3 keeps its value through reset
     - every ``win_clear`` clears slot 3 before a lane reads it

The other two change behaviour that the documents define, but at no pin of
the tile, so they stay listed misses.

The tile's ``outlier_lane`` survivor is ``next_known`` without its list-end
term, in lane 0 of ``u_cluster1``. The check gave it as line 178, and the
same expression is line 142 of the present ``outlier_lane``. It changes only
timing. The lane sends its pair end one cycle later when its list runs out,
and some layers take up to 4 cycles more (``LAYER_CYCLES`` of ``phase_d``
319 against 315, ``chain_first`` unchanged). Every ofmap is exact. The
specification gives no exact cycle count, and the bench checks only the
throughput floor and ``LAYER_CYCLES`` against its own count.

The partition's ``column_fold`` survivor (line 164, ``capture_valid`` stuck
at 1 in ``busy``) holds ``sts_busy`` at 1 from the first cycle after reset,
although no lane, fold or array work is left (*Solsona-NPU interface*,
section Partition ports). The tile leaves ``sts_busy`` unconnected and no
register reads it, so every tile output is the same in every cycle of all 12
runs with the mutant in place. The partition is tested only where it stands
in the tile, and sign-off refuses a bench that reaches inside the design, so
no run of this testbench can see the port. A bench with ``pe_cluster`` as its
top would be needed to catch it.

Further weaknesses seen while checking these survivors:

* Assertions in the RTL kill no mutant, because the check removes them.
  ``reduce_tree``'s column-copy assertion (line 374) catches the line 251
  mutant in every run.
* The ``phases`` run fails on a timing change alone. With the
  ``next_known`` mutant in all eight lanes of the tile it fails on its
  same-phase check, although every ofmap word before that check is right.
* The partition catches 27 of its 30 mutants over all modules, one more than
  the bar of 26 (85%), so two more survivors in its draw would fail it. In
  control logic it catches 18 of 20, against a bar of 14.

Correction port check
---------------------

``make bench`` builds the testbench a second time in ``build/bind/``, with
the checker ``tests/bind/correction_check.sv`` bound into every
``pe_cluster`` instance by ``tests/bind/correction_bind.sv``, and runs every
bench run on that build after the plain runs. This build runs on the RTL
only, because the sign-off bench also runs on netlists and takes no bind.

The checker keeps a shadow of the correction SRAM, written from the SRAM's
write port, and notes each read that the port grants. The wrapper returns the
word one cycle after the grant, which is the cycle in which ``column_fold``
takes it from ``read_data`` into its register bank. In that cycle the
checker reports a miss with ``$error`` when one of these fails:

* the fold takes a word exactly in the cycle after each granted read,
* the address lies in the layer (address bits [5:3], the pair, are at most
  ``kpairs``),
* the word was written after the last ``win_clear`` or reset and has not
  been read since,
* the address is the step tag and slot of the fold's bank that takes the
  word,
* the fold's ``read_data`` equals the shadow's word.

The first miss stops the run. At the end each instance prints
``correction check <instance>: N reads checked, M misses``. A run passes
when it prints ``BENCH PASS``, no ``%Error`` line, and a non-zero count with
no miss for all four partitions. In the twelve runs each partition checks
from 96 reads (``formats``) to 30,656 (``phases``). Note that a fault behind
``read_data``, in the fold's register bank or its adders, is left to the
output comparison.

``make bench-bind-fault`` applies ``tests/cases/correction_check_fault.patch``
to a copy of ``rtl/`` in ``build/bind/fault/``. The patch inverts bit 0 of
every correction that ``column_fold`` takes. The target builds that copy
with the checker, runs ``+test=outliers``, and passes only when the
checker's data miss is the first failure in the log. It reports::

    [825000] %Error: correction_check.sv:89: Assertion failed in npu_tile_tb.dut.u_cluster1.u_correction_check: correction check: fold took 0x0002a5d1 from address 0x00, shadow holds 0x0002a5d0

Without the checker, the same fault fails only two of the twelve runs
(``workload`` with seed 1 and ``formats``, on an ofmap word), because a sum
that is off by one rarely moves a requantized output.

Four-state check
----------------

``make xcheck`` runs ``scripts/xcheck.py``, which simulates the tile in
Icarus Verilog (version 13 or later) with every register starting unknown. It
loads a short ifmap, the four filter images and one lane list, runs a layer of
two columns with K = 2 and drains it. From three ``cfg_clk`` edges after both
resets are released, every control output (``rd_ready``, ``wr_valid``,
``wr_last``, the AXI4-Lite ready, valid and response outputs, ``irq`` and
``scan_out``) must be 0 or 1 in every cycle, and ``wr_data`` and
``s_axil_rdata`` must be known while their valid is high. Idle and ignored
inputs are driven unknown. The script fails when Icarus is missing, the build
fails or no result line appears. Note that Icarus takes an unknown ``if``
condition as false, so an unknown inside the design that never reaches a pin
is not seen.

Icarus 13 rejects the variable indices into the packed activation window of
``lane_window`` and ``outlier_lane``. The script therefore elaborates these
two modules with Yosys (``read_slang``, ``proc``) and simulates the
word-level Verilog that Yosys writes, with their clock gate and list SRAM
kept as instances of the RTL modules. In those two modules every ``if``
becomes a multiplexer, which passes an unknown select on as unknown, so they
are checked more strictly than the rest of the RTL. The script fails when
Yosys is missing or cannot elaborate them.
