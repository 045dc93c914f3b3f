Solsona-NPU interface
=====================

This document gives what can be seen at the pins of ``npu_tile`` and of its
partition ``pe_cluster``: the ports, the register map, the stream formats, the
memory images that you load, and the outcome wherever two requests can meet on
one address or resource. You can write a testbench from it alone. Numbers are
decimal unless written as hexadecimal (``0x``). Bit 0 is the least significant
bit.

Tile ports
----------

Every tile port is registered directly behind its pin. Inputs are captured by
a register on the first clock edge, and outputs come straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.067 GHz (0.937 ns)
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register clock, ``core_clk`` divided by two, rising with every other
       rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``rd_valid``, ``rd_ready``, ``rd_data``, ``rd_last``
     - in, out, in, in
     - 1, 1, 128, 1
     - core_clk
     - fabric read stream (loads into the tile)
   * - ``wr_valid``, ``wr_ready``, ``wr_data``, ``wr_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - core_clk
     - fabric write stream (drains from the tile)
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``, ``s_axil_awprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - cfg_clk
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - cfg_clk
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - cfg_clk
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``, ``s_axil_arprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - cfg_clk
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - cfg_clk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - cfg_clk
     - level interrupt, high while an enabled status bit is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chains (outputs are 0 until scan is stitched)

``s_axil_awprot``, ``s_axil_arprot`` and ``s_axil_wstrb`` are accepted and
ignored. Every write updates the whole register.

Clocks
~~~~~~

``cfg_clk`` rises together with every other rising edge of ``core_clk``. In
the testbench, generate both from one time base, with the first rising edges
at the same time. The two domains are timed together, so the tile carries no
synchronizer between them.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain. A reset
therefore takes effect at most three edges of its clock after the pin falls,
and ends two edges of its clock after the pin rises. Assert a reset for at
least four cycles of its clock.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` low alone
     - The layer sequencer, the partitions, the global buffer's port logic and
       both streams stop and return to idle. A running layer is abandoned, its
       ofmap is incomplete, and ``LAYER_DONE`` is not set for it. ``rd_ready``
       and ``wr_valid`` stay low while the core domain is in reset. The
       registers keep their contents. ``STATUS`` reads ``CORE_RESET`` = 1 and
       all busy bits 0 while the core domain is in reset. Any load, drain or
       layer that was running is abandoned. The lane lists are emptied, with
       their errors, so load them again before the next layer. The filter
       SRAMs and the global buffer keep their words. A core reset never
       starts a layer, load or drain when it ends, whatever the number of
       commands written before it.
   * - ``cfg_rst_n`` low alone
     - The AXI4-Lite slave, every register and ``irq`` return to their reset
       values, and the five ``s_axil_*ready``/``*valid`` outputs stay low while
       the register domain is in reset. A running layer, load or drain
       finishes on the configuration that it latched at its start, and its
       done bit reads 1 once the register reset has ended. A register reset
       never starts or clears anything in the core domain.
   * - both low
     - Everything returns to idle.
   * - ``LAYER_START`` written while the core domain is in reset
     - The write gets SLVERR, ``START_ERROR`` is set, and nothing starts.
   * - first cycle after a reset ends
     - An AXI4-Lite access in the first ``cfg_clk`` cycle after the register
       reset ends is served normally. A ``LAYER_START`` accepted in the first
       cycle after the core reset ends is held until all four partitions
       report ready (``PARTITION_STATUS``), then runs.

Register map
------------

Addresses are byte addresses of 32-bit registers. Reads of an unlisted
address return 0 with OKAY, and writes to it are ignored with OKAY. Reset
values are 0 except where given.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4E505531``
   * - ``0x004``
     - ``CTRL``
     - WO, reads 0
     - [0] ``LAYER_START``, [1] ``LOAD_START``, [2] ``DRAIN_START``
   * - ``0x008``
     - ``STATUS``
     - RO and W1C
     - [0] ``LAYER_BUSY`` (RO), [1] ``LAYER_DONE`` (W1C),
       [2] ``LIST_ERROR`` (W1C), [3] ``LOAD_BUSY`` (RO),
       [4] ``LOAD_DONE`` (W1C), [5] ``DRAIN_BUSY`` (RO),
       [6] ``DRAIN_DONE`` (W1C), [7] ``CORE_RESET`` (RO),
       [8] ``START_ERROR`` (W1C)
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - RW
     - bits 1, 2, 4, 6 and 8 enable the ``STATUS`` bit of the same number
   * - ``0x010``
     - ``LAYER_SHAPE``
     - RW
     - [7:0] ``WIDTH`` (W, 1 to 255), [15:8] ``ROW_GROUPS`` (H / 4, 1 to
       255), [18:16] ``OUT_PAIRS`` (K / 2 - 1)
   * - ``0x014``
     - ``IFMAP_BASE``
     - RW
     - [10:0] word address of the ifmap; bits [2:0] read as written and are
       used as 0
   * - ``0x018``
     - ``OFMAP_BASE``
     - RW
     - [10:0] word address of the ofmap
   * - ``0x01C``
     - ``REQUANT``
     - RW
     - [15:0] ``SCALE`` (unsigned), [20:16] ``SHIFT``, [24] ``RELU``
   * - ``0x020``
     - ``LOAD_CTRL``
     - RW
     - [1:0] ``TARGET`` (0 global buffer, 1 filter SRAM, 2 lane 0 list,
       3 lane 1 list), [5:4] ``PARTITION``, [26:16] ``ADDRESS``
   * - ``0x024``
     - ``DRAIN_CTRL``
     - RW
     - [10:0] ``ADDRESS``, [25:16] ``BEATS_M1`` (number of 128-bit beats
       minus one, 0 to 1023)
   * - ``0x028``
     - ``LAYER_CYCLES``
     - RO
     - ``core_clk`` cycles of the last completed layer, from the cycle in which
       the core saw the start command to the cycle in which the last ofmap word
       was written
   * - ``0x02C``
     - ``PARTITION_STATUS``
     - RO
     - [3:0] ready of partitions 0 to 3, [7:4] list error of partitions 0 to 3

Commands
~~~~~~~~

A write to ``CTRL`` with exactly one bit set issues that command. A write with
no bit set does nothing and gets OKAY. A write with more than one bit set is
refused. A refused command gets SLVERR, sets ``START_ERROR`` and changes
nothing else.

.. list-table::
   :header-rows: 1

   * - command
     - refused when
     - effect
   * - ``LAYER_START``
     - the core domain is in reset; a layer is busy or its start is pending;
       a load to a filter SRAM or lane list is busy; a partition reports a list
       error
     - latches ``LAYER_SHAPE``, ``IFMAP_BASE``, ``OFMAP_BASE`` and ``REQUANT``
       and runs one layer; ``LAYER_DONE`` is set when the last ofmap word is in
       the global buffer
   * - ``LOAD_START``
     - the core domain is in reset; a load is busy or pending; ``TARGET`` is
       not the global buffer while a layer is busy
     - latches ``LOAD_CTRL`` and accepts read-stream beats until the beat with
       ``rd_last``; ``LOAD_DONE`` is set when that beat's data is written
   * - ``DRAIN_START``
     - the core domain is in reset; a drain is busy or pending
     - latches ``DRAIN_CTRL`` and sends ``BEATS_M1`` + 1 beats on the write stream,
       the last with ``wr_last``; ``DRAIN_DONE`` is set when the fabric has
       accepted the last beat

Commands reach the core as toggles and status returns as levels, so a command
written in either phase of ``cfg_clk`` starts exactly one operation, and a done
bit set in either phase is seen exactly once. A busy bit reads 1 from the
write response of its start command until the operation ends.

``irq`` is high while ``STATUS & IRQ_ENABLE`` is not zero, one ``cfg_clk``
cycle after the status bit is set. Writing 1 to a W1C bit clears it. A read
issued after the write response of a W1C write returns the cleared bit.

Requests that meet on a register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A write and a read of the same register accepted in the same cycle: the read
  returns the value from before the write.
* A W1C write in the cycle in which the core sets the same bit: the bit stays
  set.
* The slave takes one write and one read at a time. ``s_axil_awready`` and
  ``s_axil_wready`` rise together once both ``s_axil_awvalid`` and
  ``s_axil_wvalid`` are high and no write response is waiting.
  ``s_axil_arready`` rises once ``s_axil_arvalid`` is high and no read data is
  waiting. Responses wait for ``bready`` and ``rready``.

Global buffer
-------------

The global buffer holds 2,048 words of 64 bits in eight banks. Word address
``A`` (11 bits) lies in bank ``A[2:0]`` at row ``A[10:3]``. Each bank has one
port and serves one access a cycle.

Activation word format
~~~~~~~~~~~~~~~~~~~~~~

An activation word holds one column position ``x`` of four image rows and two
channels. Byte ``2*r + h`` (bits ``16*r + 8*h + 7`` down to ``16*r + 8*h``)
holds row ``4*g + r`` of channel ``2*q + h``, where ``g`` is the row group and
``q`` is the channel pair. Activations are signed INT8.

A map of ``P`` channel pairs, ``W`` columns and ``G`` row groups lies at
``BASE + (g*W + x)*P + q``. An ifmap has 16 channels (``P`` = 8), and an ofmap
has ``K`` channels (``P`` = ``K``/2). An ofmap with ``K`` = 16 is therefore an
ifmap of the next layer as it stands.

Bank contention
~~~~~~~~~~~~~~~

When several requests meet on one bank in one cycle, the bank serves them in
this fixed order, and a request that loses waits and tries again next cycle:

1. the reduction's ofmap write,
2. the sequencer's ifmap read through the crossbar,
3. the read stream's write (``stream_in``),
4. the write stream's read (``stream_out``).

A read and a write of one word never meet in one cycle. Between two
operations, the order of accesses to one word follows their order of service.
A drain of words that the running layer still writes, or a load into words
that it still reads, gives undefined data. Otherwise loads, drains and a layer
can run at the same time.

Layer
-----

One layer is a 3x3 convolution, stride 1, zero padding of one pixel on each
side, with 16 input channels and ``K`` = 2 to 16 output channels (even), on an
ifmap of ``H`` = 4 x ``ROW_GROUPS`` rows and ``W`` columns. Weights are INT8,
except outliers, which are INT16 and are carried in the lane lists. Output
``y[k][row][x]`` is the requantized sum over ``c``, ``kr`` and ``kc`` of
``weight[k][c][kr][kc] * ifmap[c][row+kr-1][x+kc-1]``, with ifmap values
outside the image taken as 0.

Requantization of a 32-bit signed sum ``s``:

1. ``p = s * SCALE`` (48-bit signed, ``SCALE`` unsigned).
2. If ``SHIFT`` > 0, ``p = p + 2**(SHIFT-1)``.
3. ``v = p >> SHIFT`` (arithmetic shift).
4. If ``RELU`` = 1 and ``v`` < 0, ``v = 0``.
5. ``y`` is ``v`` saturated to -128 to 127.

Partition assignment
~~~~~~~~~~~~~~~~~~~~

Input channel ``c`` is computed by partition ``p = c mod 4``, as its local
channel ``m = c div 4``. Output channels pair up as ``k = 2*kp + o``.

Filter SRAM image
~~~~~~~~~~~~~~~~~

Each partition's filter SRAM holds its INT8 weights, with 0 in place of every
outlier. Weight ``weight[2*kp+o][4*m+p][kr][kc]`` lies at byte
``b = 72*kp + 18*m + 6*kr + 2*kc + o`` of the image of partition ``p``, that is
in word ``b div 8`` at byte ``b mod 8`` (bits ``8*(b mod 8) + 7`` down to
``8*(b mod 8)``). An output-channel pair takes nine words, and ``K`` = 16 takes
72 words from address 0. Load it with ``TARGET`` = 1 and ``ADDRESS`` = 0.

Lane lists
~~~~~~~~~~

Each partition has two outlier lanes. A lane list holds up to 64 entries. An
entry is 28 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - INT16 weight, signed
   * - [17:16]
     - ``kc``, kernel column
   * - [19:18]
     - ``kr``, kernel row
   * - [23:20]
     - ``c``, input channel (``c mod 4`` must be the partition's number)
   * - [27:24]
     - ``k``, output channel

Entries must be in ascending order of ``k div 2``. Split each partition's
outliers between its two lanes so that each output-channel pair is balanced.
A lane processes its entries pair by pair. At most one entry may exist for a
given weight position.

Read stream
-----------

The read stream carries 128-bit beats while a load is busy, and ``rd_ready``
is low at all other times. The beat with ``rd_last`` = 1 ends the load. A beat
is accepted in a cycle with ``rd_valid`` and ``rd_ready`` both high.
``rd_ready`` may fall at any time, and ``rd_valid`` with its data may be held
or withdrawn freely by the fabric.

.. list-table::
   :header-rows: 1

   * - ``TARGET``
     - beat ``i`` carries
   * - 0, global buffer
     - ``rd_data[63:0]`` to word ``ADDRESS + 2*i`` and ``rd_data[127:64]`` to
       word ``ADDRESS + 2*i + 1``, addresses taken modulo 2,048 (``ADDRESS``
       bit 0 is used as 0)
   * - 1, filter SRAM
     - ``rd_data[63:0]`` to filter word ``ADDRESS + 2*i`` and
       ``rd_data[127:64]`` to word ``ADDRESS + 2*i + 1``, modulo 256, in
       partition ``PARTITION``
   * - 2 or 3, lane list
     - four slots, ``rd_data[32*n+31:32*n]`` for ``n`` = 0 to 3. Bit 31 of a
       slot marks a valid entry and bits [27:0] hold it. Slots with bit 31 = 0
       are skipped.

A lane list load replaces the whole list. Valid entries are numbered 0, 1, 2
and on in order of arrival. An entry numbered 64 or more is not stored, and it
sets the partition's list error, which ``PARTITION_STATUS`` shows and which
sets ``STATUS.LIST_ERROR``. A list error stays until the next load of that
lane's list or a core reset, and ``LAYER_START`` is refused while any partition
reports one. A longer list must run as several layers over groups of output
channels.

Write stream
------------

A drain sends ``BEATS_M1`` + 1 beats. Beat ``i`` carries word ``ADDRESS + 2*i`` in
``wr_data[63:0]`` and word ``ADDRESS + 2*i + 1`` in ``wr_data[127:64]``
(``ADDRESS`` bit 0 used as 0, addresses modulo 2,048). ``wr_last`` is 1 on the
last beat. ``wr_valid`` stays high with its data unchanged until the fabric
takes the beat with ``wr_ready``. ``wr_ready`` may fall at any time.

Partition ports
---------------

``pe_cluster`` has ``COLS`` = 4 columns. Every input is captured by a register
and every output comes from a register. All ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - clock; reset, active low, synchronous, driven by a register of the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``xb_valid``
     - in
     - 1
     - a crossbar word is present
   * - ``xb_kind``
     - in
     - 2
     - 0 ifmap word, 1 filter word, 2 lane 0 entry, 3 lane 1 entry
   * - ``xb_tag``
     - in
     - 8
     - ifmap: [1:0] local channel ``m``, [3:2] row source (0 group above,
       1 own group, 2 group below); filter: SRAM address; lane: entry number
   * - ``xb_data``
     - in
     - 64
     - ifmap: [31:0] the four rows of channel ``m``, byte ``r`` = row ``r``;
       filter: the word; lane: [31] valid, [27:0] entry. A lane word with
       [31] = 0 and tag 0 clears the list and its error
   * - ``seq_kpairs``
     - in
     - 3
     - ``K``/2 - 1, steady during a layer
   * - ``seq_clear``
     - in
     - 1
     - start of a row group: clear every window and the column count
   * - ``seq_shift``
     - in
     - 1
     - advance every window by one column; a new column position begins
   * - ``seq_col_ready``
     - in
     - 1
     - every word of the column after the next has arrived
   * - ``seq_prime``
     - in
     - 1
     - load the filter rows of pair 0 into the PEs
   * - ``seq_mac``
     - in
     - 1
     - one MAC cycle, at the position given by the four fields below
   * - ``seq_pair``, ``seq_tap``, ``seq_och``
     - in
     - 2, 2, 1
     - kernel row ``kr``, kernel column ``kc`` and output channel ``o`` of
       this MAC cycle
   * - ``seq_kp``
     - in
     - 3
     - output-channel pair of this MAC cycle
   * - ``seq_last``
     - in
     - 1
     - the last MAC cycle of a step
   * - ``col_valid``, ``col_och``
     - out
     - 1, 1
     - column sums present, and their channel within the pair
   * - ``col_data``
     - out
     - 32 x ``COLS``
     - column ``j`` sum in bits ``32*j+31`` to ``32*j``: output row ``4*g + j``,
       with corrections folded in
   * - ``sts_ready``
     - out
     - 1
     - the partition is out of reset
   * - ``sts_busy``
     - out
     - 1
     - a lane, the fold or the array still has work
   * - ``sts_hold``
     - out
     - 1
     - hold request: corrections for a step that is about to end are not
       ready
   * - ``sts_backlog``
     - out
     - 4
     - output-channel pairs of the current column whose corrections are not
       finished
   * - ``sts_error``
     - out
     - 1
     - a lane list overflowed

Step commands
~~~~~~~~~~~~~

The tile sequencer drives the same ``seq_`` commands into all four partitions,
so their column sums leave in the same cycle. A step is the 18 MAC cycles of
one output position ``x`` and one output-channel pair ``kp``, in the order
``seq_pair`` (outer), ``seq_tap``, ``seq_och`` (inner). A layer runs:

1. ``seq_prime``, then no MAC cycle for 14 cycles.
2. For each row group: ``seq_clear``; the words of column 0 and
   ``seq_shift``; the words of column 1 and ``seq_shift``; then, for each
   ``x``, the steps of pairs 0 to ``K``/2 - 1 while the words of column
   ``x`` + 2 arrive, ``seq_col_ready`` once they have all arrived, and
   ``seq_shift`` after the last MAC cycle of ``x``.

Each column sends 12 words to each partition, one for each local channel and
row source. Columns beyond the image and row groups beyond it send zero words.
A ``seq_shift`` or ``seq_col_ready`` comes at least four cycles after the last
word of its column.

The global hold is a gap in the MAC cycles. When any partition raises
``sts_hold``, the sequencer issues no MAC cycle until every ``sts_hold`` is
low. A partition raises it from MAC cycle 12 of a step whose corrections are
not ready, which covers the four cycles of the round trip. The other commands
carry on during a hold.
