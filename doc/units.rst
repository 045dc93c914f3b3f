Units and their internal interfaces
===================================

This document gives the ports and the cycle timing between the units of both
levels. The pins of the two levels are in the interface document. Every
register has a synchronous reset from its domain's synchronized reset, and
``test_mode`` goes to every clock gate.

Partition
---------

``pe_cluster`` captures every input in a register. ``cluster_seq`` holds the
``seq_`` input registers and drives the decoded controls below from them, so
that a control is high in the cycle after its ``seq_`` pin was high.
``pe_cluster`` holds the ``xb_`` input registers (``xb_q_*``) and the
register of ``rst_n``.

Decoded controls from ``cluster_seq``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``mac_valid``, ``mac_last``
     - 1, 1
     - a MAC cycle, and the last one of its step
   * - ``mac_pair``, ``mac_tap``, ``mac_och``, ``mac_kp``
     - 2, 2, 1, 3
     - position of the MAC cycle
   * - ``mac_tag``
     - 5
     - ``{x_slot, mac_kp}``, the step's column slot (column count mod 4) and
       pair, carried with the step to its column sums
   * - ``win_clear``, ``win_shift``, ``col_ready``, ``prime``
     - 1 each
     - the commands of the same names
   * - ``kpairs``
     - 3
     - ``K``/2 - 1
   * - ``x_slot``
     - 2
     - column count mod 4 of the current column position

The step index of a MAC cycle is ``t = 6*mac_pair + 2*mac_tap + mac_och``
(0 to 17).

``pe_array``
~~~~~~~~~~~~

::

  module pe_array #(parameter int COLS = 4) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               mac_valid,
    input  logic [1:0]         mac_pair,
    input  logic [1:0]         mac_tap,
    input  logic               mac_och,
    input  logic               mac_last,
    input  logic [4:0]         mac_tag,
    input  logic               win_clear,
    input  logic               win_shift,
    input  logic               ifm_valid,     // xb_q word of kind 0
    input  logic [3:0]         ifm_tag,       // xb_q_tag[3:0]
    input  logic [31:0]        ifm_data,      // xb_q_data[31:0]
    input  logic               flt_valid,
    input  logic [3:0]         flt_index,
    input  logic [63:0]        flt_data,
    input  logic               flt_swap,
    output logic               sum_valid,
    output logic               sum_och,
    output logic [4:0]         sum_tag,
    output logic [COLS*32-1:0] sum_data
  );

PE ``(r, j)`` (row ``r`` = local channel ``m``, column ``j``) holds a window
of three activations (``x-1``, ``x``, ``x+1``) of image row ``4*g + j`` of
channel ``m``, one shadow activation, and 18 live and 18 shadow weights. For
kernel row ``kr`` it reads image row ``4*g + j + kr - 1``, which is its own
window (``kr`` = 1) or the window of the PE above or below it in the same
channel. The array holds the two edge windows, rows ``4*g - 1`` (row source
0, byte 3) and ``4*g + 4`` (row source 2, byte 0), for each channel. An ifmap
word with ``ifm_tag[1:0] == r`` and row source 1 writes byte ``j`` into the
shadow of PE ``(r, j)`` at the end of its cycle. ``win_shift`` moves ``x`` to ``x-1``,
``x+1`` to ``x`` and the shadow to ``x+1`` at the end of its cycle.
``win_clear`` zeroes windows and shadows. A shift never shares a cycle with a
MAC cycle, and operands are taken from the windows in the MAC cycle itself.

In a MAC cycle with step index ``t``, PE row ``r`` multiplies live weight
``t`` by window element ``mac_tap`` of pair ``mac_pair`` and adds the product
to partial sum ``mac_och``. Partial sums are 24 bits. After the step's last
MAC cycle, the two partial sums of each PE go down the column adder, and
``pe_array`` presents the column sums of channel 0 and then channel 1 on two
consecutive cycles with ``sum_valid``, ``sum_och`` and the step's
``mac_tag`` as ``sum_tag``. ``sum_data`` holds each column's sum sign-extended
to 32 bits. The sum of channel 0 appears five cycles after the ``mac_last``
cycle.

Filter word ``flt_index`` (0 to 8) carries weights ``8*flt_index`` to
``8*flt_index + 7`` of the pair's 72-byte image, byte ``n`` of the word being
weight ``8*flt_index + n``. PE row ``r`` takes weights ``18*r`` to
``18*r + 17`` into its shadow as live indices 0 to 17. ``flt_swap`` copies
shadow to live at the end of its cycle, after the MAC of that cycle took its
operands.

``filter_stage``
~~~~~~~~~~~~~~~~

::

  module filter_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        load_valid,     // xb_q word of kind 1
    input  logic [7:0]  load_addr,
    input  logic [63:0] load_data,
    input  logic        prime,
    input  logic [2:0]  kpairs,
    input  logic        mac_valid,
    input  logic [1:0]  mac_pair,
    input  logic [1:0]  mac_tap,
    input  logic        mac_och,
    input  logic [2:0]  mac_kp,
    input  logic        mac_last,
    output logic        flt_valid,
    output logic [3:0]  flt_index,
    output logic [63:0] flt_data,
    output logic        flt_swap
  );

In each MAC cycle with step index ``t`` below 9, the stage reads word
``9*next + t`` of its ``sram_256x64``, where ``next`` is ``mac_kp + 1``, or 0
after pair ``kpairs``, and presents it the next cycle as ``flt_index = t``.
``flt_swap`` is high in every ``mac_last`` cycle. ``prime`` reads words 0 to 8
in the next nine cycles and raises ``flt_swap`` once after the last of them
has been presented; the sequencer issues no MAC cycle for 14 cycles after
``prime``. A load write and a read in one cycle cannot meet, because loads are
refused while a layer runs; if they do, the write is served.

Outlier path
~~~~~~~~~~~~

``lane_window``, ``outlier_lane`` (two), ``correction_store`` and
``column_fold`` are designed together. Their ports are internal to the partition. They take:

* the list entries (``xb_q`` words of kind 2 and 3),
* the ifmap bus (``ifm_valid``, ``ifm_tag``, ``ifm_data``),
* ``win_clear``, ``win_shift``, ``col_ready``, ``kpairs`` and ``x_slot``,
* the column sums from ``pe_array``,

and they give ``col_valid``, ``col_och`` and ``col_data`` to the output
registers, the fold's readiness to ``cluster_seq`` for the hold, the backlog
count, busy and the list error.

``lane_window`` keeps one copy of four columns (``x-1`` to ``x+2``) of the
six image rows (``4*g - 1`` to ``4*g + 4``) of the four local channels, filled
from the ifmap bus like the PE windows, and both lanes read it. A lane works
on the current column ``x`` after the shift that starts it, and on ``x+1``
once ``col_ready`` has come in column ``x``. For each entry it makes four
MACs in two cycles, two output rows ``j`` at a time, with the activation of
row ``4*g + j + kr - 1`` and column ``x + kc - 1``. The lanes
finish a pair together; their eight partial corrections (four rows, two
channels) are added in registers and written once into the correction store
at address ``{slot, kp, j, o}``. The fold reads the eight corrections of a
step into registers before the step's column sums arrive and adds them. It
holds two banks of eight, for the step in flight and the next one. On the
correction SRAM's single port, the eight writes of a pair go first once they
have begun, and a pair's first write waits while the fold is loading a
step.

Top
---

Command handshake
~~~~~~~~~~~~~~~~~

Each core unit that takes a command (``tile_seq`` for the layer,
``stream_in`` for loads, ``stream_out`` for drains) has these ports towards
``axil_regs``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction at the core unit
     - meaning
   * - ``cmd_toggle``
     - in
     - changes once for each command (a ``cfg_clk`` register)
   * - ``clear_toggle``
     - in
     - changes once for each W1C of the unit's done bit
   * - ``cfg_in_reset``
     - in
     - the register domain is in reset
   * - ``cmd_seen``
     - out
     - the core's copy of ``cmd_toggle`` (register)
   * - ``busy``, ``done``
     - out
     - levels (registers)

In core reset, and while ``cfg_in_reset`` is high, the unit copies
``cmd_toggle`` into ``cmd_seen`` and ``clear_toggle`` into its own copy,
without starting or clearing anything. Otherwise a difference between
``cmd_toggle`` and ``cmd_seen`` starts the command, latches the unit's
configuration from ``axil_regs``, and sets ``busy``. A change of
``clear_toggle`` clears ``done``, unless ``done`` is set in the same cycle. In
core reset, ``busy`` and ``done`` are 0.

``axil_regs`` reads ``cmd_seen``, ``busy`` and ``done`` directly, since the
clocks are synchronous. A command is pending while ``cmd_toggle`` differs from
``cmd_seen``. ``axil_regs`` also reads ``core_in_reset``, ``part_ready`` and
``part_error`` (4 bits each) and ``layer_cycles`` (32 bits).

Global buffer and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  module glb_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  row,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
  );

``glb_bank`` holds one ``sram_256x64`` behind its own ``clock_gate``, whose
enable is ``ce`` or reset. Read data is valid in the cycle after a read.

``bank_xbar`` arbitrates each bank by the fixed order of the interface
document and drives the eight banks and the four partition ``xb_`` ports from
registers. The sequencer's ifmap read request:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ifr_valid``
     - 1
     - request, held until granted
   * - ``ifr_addr``
     - 11
     - word address
   * - ``ifr_zero``
     - 1
     - send a zero word without a bank access (padding)
   * - ``ifr_cp``
     - 3
     - channel pair ``q`` of the word
   * - ``ifr_rowsrc``
     - 2
     - row source (0 above, 1 own group, 2 below)
   * - ``ifr_grant``
     - 1 (out of ``bank_xbar``)
     - the request is served in this cycle

A granted read of word ``q`` goes to partitions ``2*(q mod 2)`` and
``2*(q mod 2) + 1``. Partition ``p`` gets the bytes of its channel, byte
``2*r + (p mod 2)`` of the word for rows ``r`` = 0 to 3, gathered into
``xb_data[8*r+7:8*r]``, with ``xb_kind`` 0 and ``xb_tag = {rowsrc, q div 2}``. The word is registered at the crossbar output
in the cycle after the SRAM access, and that register drives the ``xb_`` pins.
A zero word takes the same path and timing.

Reduction
~~~~~~~~~

``reduce_tree`` registers the four partitions' ``col_`` outputs, adds them
(two cycles), requantizes (three cycles), applies ReLU and saturation while it
assembles a word from the two channels of a step (two cycles) and requests
the bank write, which has the first priority. It counts steps to form the ofmap address from the
configuration that ``tile_seq`` latched at the layer's start, and it gives
``tile_seq`` a pulse for each word written.
