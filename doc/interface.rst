Solsona-NPU interface
=====================

``npu_tile`` is controlled through an AXI4-Lite register port on ``cfg_clk``
and moves data through one 128-bit read stream and one 128-bit write stream on
``core_clk``. Software loads the global buffer, the filter SRAMs and the lane
lists from the read stream, starts a layer, and drains the ofmap to the write
stream. Inside the tile, four copies of ``pe_cluster`` are driven by the tile
sequencer through the partition ports given at the end. Numbers are decimal
unless written as hexadecimal (``0x``). Bit 0 is the least significant bit.

Tile ports
----------

Every functional input is captured by a register on the first clock edge.
Every output comes straight from a register, except ``wr_valid``,
``wr_data``, ``wr_last`` and ``s_axil_rresp``. ``wr_data`` and ``wr_last`` are
selected from the write stream's four-entry output queue by its read pointer
register, and ``wr_valid`` is high while its entry count register is not 0,
so each of them is one level of logic behind registers of the same domain and
never depends on an input in the same cycle. ``s_axil_rresp`` is tied to
OKAY. ``scan_en`` and ``test_mode`` drive the scan flops and clock gates
directly.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - value in reset
     - description
   * - ``core_clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.067 GHz (0.937 ns)
   * - ``cfg_clk``
     - in
     - 1
     - 
     - 
     - register clock, ``core_clk`` divided by two, rising with every other
       rising edge of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - 
     - register domain reset, active low
   * - ``rd_valid``
     - in
     - 1
     - core_clk
     - 
     - read stream beat present
   * - ``rd_ready``
     - out
     - 1
     - core_clk
     - 0 (core)
     - the tile takes a beat in this cycle (only while a load is busy)
   * - ``rd_data``
     - in
     - 128
     - core_clk
     - 
     - read stream beat
   * - ``rd_last``
     - in
     - 1
     - core_clk
     - 
     - last beat of a load
   * - ``wr_valid``
     - out
     - 1
     - core_clk
     - 0 (core)
     - write stream beat present
   * - ``wr_ready``
     - in
     - 1
     - core_clk
     - 
     - the fabric takes the beat in this cycle
   * - ``wr_data``
     - out
     - 128
     - core_clk
     - 0 (core)
     - write stream beat
   * - ``wr_last``
     - out
     - 1
     - core_clk
     - 0 (core)
     - last beat of a drain
   * - ``s_axil_awvalid``, ``s_axil_awaddr``, ``s_axil_awprot``
     - in
     - 1, 12, 3
     - cfg_clk
     - 
     - write address (``awaddr[1:0]`` and ``awprot`` are ignored)
   * - ``s_axil_awready``
     - out
     - 1
     - cfg_clk
     - 0 (register)
     - write address accepted
   * - ``s_axil_wvalid``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 1, 32, 4
     - cfg_clk
     - 
     - write data (``wstrb`` and ``wdata[31:27]`` are ignored)
   * - ``s_axil_wready``
     - out
     - 1
     - cfg_clk
     - 0 (register)
     - write data accepted
   * - ``s_axil_bvalid``, ``s_axil_bresp``
     - out
     - 1, 2
     - cfg_clk
     - 0, 0 (register)
     - write response, OKAY (``00``) or SLVERR (``10``)
   * - ``s_axil_bready``
     - in
     - 1
     - cfg_clk
     - 
     - write response taken
   * - ``s_axil_arvalid``, ``s_axil_araddr``, ``s_axil_arprot``
     - in
     - 1, 12, 3
     - cfg_clk
     - 
     - read address (``araddr[1:0]`` and ``arprot`` are ignored)
   * - ``s_axil_arready``
     - out
     - 1
     - cfg_clk
     - 0 (register)
     - read address accepted
   * - ``s_axil_rvalid``, ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 1, 32, 2
     - cfg_clk
     - 0, 0, 0 (register)
     - read data, always with ``rresp`` OKAY
   * - ``s_axil_rready``
     - in
     - 1
     - cfg_clk
     - 
     - read data taken
   * - ``irq``
     - out
     - 1
     - cfg_clk
     - 0 (register)
     - level interrupt, high while an enabled ``STATUS`` bit is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - core_clk
     - 
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - core_clk, bit 7 cfg_clk
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core_clk, bit 7 cfg_clk
     - 
     - scan chain outputs. In the RTL every bit reads 0, because chains 0 to
       3 pass the partitions, whose own chains exist only after stitching,
       and bits [7:4] are tied to 0 until the flow stitches the top's chains

A "value in reset" applies while the named domain (core or register) is in
reset. Every write updates the whole register.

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
least four cycles of its clock, with the clock running.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` low alone
     - The layer sequencer, the partitions, the global buffer's port logic and
       both streams stop and return to idle. A running layer is abandoned, its
       ofmap is incomplete, and ``LAYER_DONE`` is not set for it. ``rd_ready``
       and ``wr_valid`` stay low while the core domain is in reset. The
       registers keep their contents. While the core domain is in reset,
       ``STATUS`` reads ``CORE_RESET`` = 1 and every busy bit 0, and from
       one ``core_clk`` cycle after ``CORE_RESET`` rises the done bits,
       ``LAYER_CYCLES`` and ``PARTITION_STATUS`` read 0 as well. Any load,
       drain or layer that was running is abandoned. The lane lists are emptied, with
       their errors, so load them again before the next layer. The filter
       SRAMs and the global buffer keep their words. A core reset never
       starts a layer, load or drain when it ends, whatever the number of
       commands written before it.
   * - ``cfg_rst_n`` low alone
     - The AXI4-Lite slave, every register field, ``LIST_ERROR``,
       ``START_ERROR`` and ``irq`` return to their reset values, and
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` stay low while the register
       domain is in reset. A write whose handshake comes before the register
       reset acts is applied whole or not at all, and its response may be
       lost. An OKAY response does not show that such a write was applied.
       A running layer, load or drain finishes on the configuration
       that it latched at its start, and its done bit reads 1 once the
       register reset has ended. Done bits that were set stay set,
       because they are held in the core domain. ``LIST_ERROR`` is set again
       one cycle after the reset ends if a partition still reports a list
       error. A register reset never starts or clears anything in the core
       domain.
   * - both low
     - Everything returns to idle.
   * - ``LAYER_START``, ``LOAD_START`` or ``DRAIN_START`` written while the
       core domain is in reset
     - The write gets SLVERR, ``START_ERROR`` is set, and nothing starts.
   * - first cycle after a reset ends
     - An AXI4-Lite access in the first ``cfg_clk`` cycle after the register
       reset ends is served normally. A ``LAYER_START`` accepted in the first
       cycle after the core reset ends is held until all four partitions
       report ready (``PARTITION_STATUS``), then runs. All four partitions
       report ready at most 8 ``core_clk`` cycles after the core reset ends.
       The held start has been taken by the core, so a register reset during
       the hold does not cancel it.
   * - register reset during a load to a filter SRAM or a lane list
     - The load goes on and finishes on its latched configuration, and
       ``LOAD_BUSY`` reads 1 until it does. From release 1.3 on, a
       ``LAYER_START`` written before ``LOAD_BUSY`` reads 0 gets SLVERR and
       sets ``START_ERROR``, and no layer starts, as without the register
       reset. Release 1.2 and earlier accept that ``LAYER_START`` with OKAY
       and run the layer while the load writes. A filter read that meets a
       load write is then lost, and a lane list load replaces the list under
       the running lanes, so the layer's ofmap is undefined. With those
       releases, wait for ``LOAD_BUSY`` = 0 before you start a layer after a
       register reset.

Register map
------------

Addresses are byte addresses of 32-bit registers, and address bits [1:0] are
ignored. Reads of an unlisted address (``0x030`` to ``0xFFC``) return 0 with
OKAY, and writes to it are ignored with OKAY. Bits not listed below read 0
and are ignored on a write.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - description
   * - ``0x000``
     - ``ID``
     - [31:0]
     - 
     - RO
     - ``0x4E505531``
     - constant
   * - ``0x004``
     - ``CTRL``
     - [0]
     - ``LAYER_START``
     - WO
     - 0
     - start a layer (see Commands). ``CTRL`` reads 0
   * - 
     - 
     - [1]
     - ``LOAD_START``
     - WO
     - 0
     - start a load
   * - 
     - 
     - [2]
     - ``DRAIN_START``
     - WO
     - 0
     - start a drain
   * - ``0x008``
     - ``STATUS``
     - [0]
     - ``LAYER_BUSY``
     - RO
     - 0 (core)
     - a layer runs or its start is pending (0 in core reset)
   * - 
     - 
     - [1]
     - ``LAYER_DONE``
     - W1C
     - 0 (core)
     - the last ofmap word of a layer is in the global buffer
   * - 
     - 
     - [2]
     - ``LIST_ERROR``
     - W1C
     - 0
     - set when the list error of any partition rises
   * - 
     - 
     - [3]
     - ``LOAD_BUSY``
     - RO
     - 0 (core)
     - a load runs or its start is pending (0 in core reset)
   * - 
     - 
     - [4]
     - ``LOAD_DONE``
     - W1C
     - 0 (core)
     - the last word of a load has been handed to its bank pair or partition
   * - 
     - 
     - [5]
     - ``DRAIN_BUSY``
     - RO
     - 0 (core)
     - a drain runs or its start is pending (0 in core reset)
   * - 
     - 
     - [6]
     - ``DRAIN_DONE``
     - W1C
     - 0 (core)
     - the fabric has taken the last beat of a drain
   * - 
     - 
     - [7]
     - ``CORE_RESET``
     - RO
     - 1 in core reset
     - the core domain is in reset (its synchronized reset)
   * - 
     - 
     - [8]
     - ``START_ERROR``
     - W1C
     - 0
     - a ``CTRL`` write was refused
   * - ``0x00C``
     - ``IRQ_ENABLE``
     - [1], [2], [4], [6], [8]
     - 
     - RW
     - 0
     - each bit enables the ``STATUS`` bit of the same number, and the other
       bits read 0
   * - ``0x010``
     - ``LAYER_SHAPE``
     - [7:0]
     - ``WIDTH``
     - RW
     - 0
     - ``W``, 1 to 255 (0 is described below)
   * - 
     - 
     - [15:8]
     - ``ROW_GROUPS``
     - RW
     - 0
     - ``H`` / 4, 1 to 255 (0 is described below)
   * - 
     - 
     - [18:16]
     - ``OUT_PAIRS``
     - RW
     - 0
     - ``K`` / 2 - 1
   * - ``0x014``
     - ``IFMAP_BASE``
     - [10:0]
     - 
     - RW
     - 0
     - word address of the ifmap (bits [2:0] read as written and are used as 0)
   * - ``0x018``
     - ``OFMAP_BASE``
     - [10:0]
     - 
     - RW
     - 0
     - word address of the ofmap
   * - ``0x01C``
     - ``REQUANT``
     - [15:0]
     - ``SCALE``
     - RW
     - 0
     - unsigned scale
   * - 
     - 
     - [20:16]
     - ``SHIFT``
     - RW
     - 0
     - right shift, 0 to 31
   * - 
     - 
     - [24]
     - ``RELU``
     - RW
     - 0
     - 1 clamps negative results to 0
   * - ``0x020``
     - ``LOAD_CTRL``
     - [1:0]
     - ``TARGET``
     - RW
     - 0
     - 0 global buffer, 1 filter SRAM, 2 lane 0 list, 3 lane 1 list
   * - 
     - 
     - [5:4]
     - ``PARTITION``
     - RW
     - 0
     - partition of a filter or lane list load, unused for ``TARGET`` = 0
   * - 
     - 
     - [26:16]
     - ``ADDRESS``
     - RW
     - 0
     - first word: a global buffer word (``ADDRESS`` bit 0 used as 0) or a
       filter word (``ADDRESS`` bits [7:0]), unused for a lane list
   * - ``0x024``
     - ``DRAIN_CTRL``
     - [10:0]
     - ``ADDRESS``
     - RW
     - 0
     - first global buffer word (bit 0 used as 0)
   * - 
     - 
     - [25:16]
     - ``BEATS_M1``
     - RW
     - 0
     - number of 128-bit beats minus one, 0 to 1023
   * - ``0x028``
     - ``LAYER_CYCLES``
     - [31:0]
     - 
     - RO
     - 0 (core)
     - ``core_clk`` cycles of the last completed layer, from the cycle in
       which the core saw the start command to the cycle in which the last
       ofmap word was written
   * - ``0x02C``
     - ``PARTITION_STATUS``
     - [3:0]
     - 
     - RO
     - 0 (core)
     - ready of partitions 0 to 3
   * - 
     - 
     - [7:4]
     - 
     - RO
     - 0 (core)
     - list error of partitions 0 to 3

Each busy bit falls in the cycle in which its done bit is set.

A reset marked "(core)" is applied by the core reset and kept through a
register reset. Every other reset value is applied by the register reset.
``LAYER_SHAPE``, ``IFMAP_BASE``, ``OFMAP_BASE`` and ``REQUANT`` must hold a
valid layer when ``LAYER_START`` is written. No field value is refused, and
the two zero values run as follows:

.. list-table::
   :header-rows: 1

   * - field
     - what the layer does
   * - ``ROW_GROUPS`` = 0
     - runs 256 row groups (``H`` = 1,024). The first group still takes zero
       rows above it and the 256th zero rows below it. At ``W`` = 1 the
       ifmap alone takes all 2,048 words, so the ofmap always overlaps it
   * - ``WIDTH`` = 0
     - runs one output column (``x`` = 0) in each row group with every
       activation 0. It reads no ifmap word and writes ``K``/2 words of
       zeros for each row group, one group after the other from
       ``OFMAP_BASE``, ``G*K/2`` words in all. A sum of 0 requantizes to 0
       whatever ``SCALE``, ``SHIFT`` and ``RELU`` hold

Both zero values lie outside the supported layers of *Solsona-NPU
specification*, section Supported layers, and neither the reference model
nor the testbench runs them.

Commands
~~~~~~~~

A write to ``CTRL`` with exactly one of bits [2:0] set issues that command.
Bits [31:3] are ignored. A write with none of bits [2:0] set does nothing and
gets OKAY. A write with more than one of them set is refused. A refused
command gets SLVERR, sets ``START_ERROR`` and changes nothing else.

.. list-table::
   :header-rows: 1

   * - command
     - refused when
     - effect
   * - ``LAYER_START``
     - the core domain is in reset; a layer is busy or its start is pending;
       a load to a filter SRAM or lane list is busy or pending; a partition
       reports a list error
     - latches ``LAYER_SHAPE``, ``IFMAP_BASE``, ``OFMAP_BASE`` and ``REQUANT``
       and runs one layer; ``LAYER_DONE`` is set when the last ofmap word is in
       the global buffer
   * - ``LOAD_START``
     - the core domain is in reset; a load is busy or pending; ``TARGET`` is
       not the global buffer while a layer is busy or pending
     - latches ``LOAD_CTRL`` and accepts read-stream beats until the beat with
       ``rd_last``; ``LOAD_DONE`` is set when that beat's last word is handed
       to its bank pair or partition, and the word is in its SRAM at most
       two ``core_clk`` cycles later. While no layer or drain uses its banks,
       ``LOAD_DONE`` is set at most 2 (``TARGET`` = 0), 5 (``TARGET`` = 1)
       or 11 (``TARGET`` = 2 or 3) ``core_clk`` cycles after the last beat's
       handshake
   * - ``DRAIN_START``
     - the core domain is in reset; a drain is busy or pending
     - latches ``DRAIN_CTRL`` and sends ``BEATS_M1`` + 1 beats on the write stream,
       the last with ``wr_last``; ``DRAIN_DONE`` is set, and ``DRAIN_BUSY``
       falls, at the edge at which the fabric takes the last beat

Commands reach the core as toggles and status returns as levels, so a command
written in either phase of ``cfg_clk`` starts exactly one operation, and a done
bit set in either phase is seen exactly once. A command is pending from its
write until the core has taken it, and the busy bit counts a pending command
as busy. A layer, a global-buffer load and a drain can run at the same time.
A register written after a command's write response has no effect on that
command, only on the next one.

``irq`` is high while ``STATUS & IRQ_ENABLE`` is not zero, and follows a
change of either with one ``cfg_clk`` cycle of delay. Writing 1 to a W1C bit
clears it, and writing 0 leaves it.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time, and the two run
independently. Cycles below are ``cfg_clk`` cycles, and cycle ``n`` is the
cycle of the handshake.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``s_axil_awready`` and ``s_axil_wready`` high together, for one cycle
     - ``n``, the cycle after one in which ``s_axil_awvalid`` and
       ``s_axil_wvalid`` were both high, no write was in progress and
       ``s_axil_bvalid`` was low
   * - register written, command toggled, W1C applied
     - at the end of ``n + 1``
   * - ``s_axil_bvalid`` high
     - from ``n + 2`` through the first cycle with ``s_axil_bready`` high
   * - ``s_axil_arready`` high, for one cycle
     - ``n``, the cycle after one in which ``s_axil_arvalid`` was high, no
       read was in progress and ``s_axil_rvalid`` was low
   * - read value sampled
     - at the end of ``n + 1``
   * - ``s_axil_rvalid`` high with the data
     - from ``n + 2`` through the first cycle with ``s_axil_rready`` high

A write therefore takes at least four cycles from one handshake to the next,
and so does a read.

Requests that meet on a register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write and a read of one register with handshakes in the same cycle
     - the read returns the value from before the write
   * - a write, then a read whose handshake is in any later cycle
     - the read returns the written value, and after a command the busy bit
       reads 1, and after a W1C write the cleared bit reads 0
   * - a W1C of a done bit close to the ``core_clk`` edge at which the core
       sets it
     - a W1C applied at a ``cfg_clk`` edge keeps a done bit that the core
       sets at that edge or later, and clears one set earlier
   * - a W1C of ``LIST_ERROR`` in the cycle in which a partition's error rises
     - the bit stays set
   * - a W1C of ``LIST_ERROR`` while a partition still reports its error
     - the bit clears and stays clear, while ``PARTITION_STATUS`` still shows
       the error and ``LAYER_START`` is still refused
   * - a command while the same operation is busy or pending
     - refused (SLVERR, ``START_ERROR``), the running operation is not
       disturbed
   * - a configuration register written while the operation that latched it
       runs
     - the running operation keeps its latched copy
   * - a write and a read of different registers at the same time
     - both are served independently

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
``BASE + (g*W + x)*P + q``. Ifmap and ofmap addresses wrap modulo 2,048. An
ifmap has 16 channels (``P`` = 8), and an ofmap has ``K`` channels (``P`` =
``K``/2). An ofmap with ``K`` = 16 is therefore an ifmap of the next layer as
it stands.

Bank contention
~~~~~~~~~~~~~~~

Each bank serves one access a cycle. When several requests meet on one bank
in one cycle, the bank serves them in this fixed order, and a request that
loses waits and tries again in the next cycle:

1. the reduction's ofmap write,
2. the sequencer's ifmap read through the crossbar,
3. the read stream's write of a beat,
4. the write stream's read of a beat.

A stream access takes a bank pair, the two words ``2*i`` and ``2*i + 1`` of
one row in banks ``2*m`` and ``2*m + 1``, and is granted only in a cycle in
which neither bank of the pair is taken by a request of higher order. Because
the reduction's write is never refused, a column sum always reaches the
global buffer within the bound of the specification.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read and a write of one word
     - never in one cycle, because a bank serves one access a cycle. Between
       two operations the order is free, and each word sees the accesses in
       their order of service
   * - a drain of words that the running layer still writes, or a load into
       words that it still reads
     - undefined data in those words, so keep the address ranges apart
   * - a load word for a partition (filter or lane list) and an ifmap word
       for the same partition pair in one cycle
     - the ifmap word is sent first and the load word waits. The two meet
       only in the register reset case of Resets with release 1.2 or
       earlier, because the command rules refuse such loads while a layer
       runs
   * - a filter SRAM load write and a layer's filter read in one cycle
     - the write is served and the read is lost. This happens only in the
       register reset case of Resets with release 1.2 or earlier

Otherwise loads, drains and a layer can run at the same time, and each only
slows the others.

Layer
-----

One layer is a 3x3 convolution, stride 1, zero padding of one pixel on each
side, with exactly 16 input channels and ``K`` = 2 to 16 output channels
(even), on an ifmap of ``H`` = 4 x ``ROW_GROUPS`` rows and ``W`` columns.
Weights are INT8, except outliers, which are INT16 and are carried in the lane
lists. Output ``y[k][row][x]`` is the requantized sum over ``c``, ``kr`` and
``kc`` of ``weight[k][c][kr][kc] * ifmap[c][row+kr-1][x+kc-1]``, with ifmap
values outside the image taken as 0. How to run a layer with fewer input
channels, an odd number of output channels or a height that is not a multiple
of four is given in *Solsona-NPU specification*, section Supported layers.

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

Entries must be in ascending order of ``k div 2``. Entries with ``k`` of
``K`` or more are ignored. Split each partition's outliers between its two
lanes so that each output-channel pair is balanced. Any split gives the same
ofmap, and a balanced one runs fastest. A lane processes its entries pair by
pair. At most one entry may exist for a given weight position.

Read stream
-----------

The read stream carries 128-bit beats while a load is busy, and ``rd_ready``
is low at all other times. The beat with ``rd_last`` = 1 ends the load. A beat
is accepted in a cycle with ``rd_valid`` and ``rd_ready`` both high.
``rd_ready`` may fall at any time, and ``rd_valid`` with its data may be held
or withdrawn freely by the fabric.

``rd_ready`` comes from a register, and three queue entries behind the pin
register take the beat in flight, so a global-buffer load runs at one beat a
cycle when its banks are free. When the queue cannot take another beat,
``rd_ready`` falls and the beat on the pins waits. No beat is dropped.
``rd_ready`` falls in the cycle after the beat with ``rd_last`` is taken, so
a beat offered after it waits for the next ``LOAD_START``.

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
       slot marks a valid entry, bits [27:0] hold it and bits [30:28] are
       ignored. Slots with bit 31 = 0 are skipped.

A lane list load replaces the whole list. Valid entries are numbered 0, 1, 2
and on in order of arrival. An entry numbered 64 or more is not stored, and it
sets the partition's list error, which ``PARTITION_STATUS`` shows and which
sets ``STATUS.LIST_ERROR``. A load of a lane's list clears that lane's error
as it starts, before it stores an entry. A core reset clears it too.
``LAYER_START`` is refused while any partition reports a list error. A longer
list must run as several layers over groups of output channels.

Write stream
------------

A drain sends ``BEATS_M1`` + 1 beats. Beat ``i`` carries word ``ADDRESS + 2*i`` in
``wr_data[63:0]`` and word ``ADDRESS + 2*i + 1`` in ``wr_data[127:64]``
(``ADDRESS`` bit 0 used as 0, addresses modulo 2,048). ``wr_last`` is 1 on the
last beat. ``wr_valid`` stays high with its data unchanged until the fabric
takes the beat with ``wr_ready``. ``wr_ready`` may fall at any time.

The drain reads a bank pair only while its four-entry output queue has a free
entry for every read in flight, so it runs at one beat a cycle while
``wr_ready`` stays high and stops reading while the queue is full. No beat is
dropped or sent out of order.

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
