Partition placement, runs p1 to p4
==================================

.. image:: img/pe_cluster_placed.png

The first synthesis of ``pe_cluster`` with ``COLS`` = 4 gave 80,153 cells
(p1), three times the estimate of 26,000. ``COLS`` stays 4, because the
activation word format and the throughput limit allow no other value (3
columns give 48 MACs a cycle, and 5 need a new word format). The count came
from the registers: every register group with an enable cost an enable
multiplexer and a reset gate on each bit, since ASAP7 has no flip-flop with
an enable. The PE array was changed to gate each register group with its own
clock gate, which took the array from 39,700 to 23,000 cells, and the
activation windows are now shared between neighbouring PEs of a column. The
partition came to 57,356 synthesized cells in p4, within the sign-off bound
of 1.5 times the planned 52,000.

The outline is sized from the scan netlist's cell area at 56% and 1.2:1, and
p1 (49.7%) and p2 (58.2%) were used to measure the ratio between synthesized
and placed area. From p3 on, the placed utilization holds at 56% within a
tenth of a point.

In p4 every failing path runs from the ``scan_en`` port to the SE pins of the
10,788 scan flops, through three gates:

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_array/g_row[0].g_column[2].u_pe/live_weight[0]$_SDFF_PN0_
   slack -0.049

The flow's SDC leaves ``scan_en`` free with the 420 ps budget of every
functional port, and ``repair_design`` only buffers the net for slew. The
worst register-to-register path had -0.002 ns. The fix is a setup repair
after resizing (``flow/lib/place_repair.tcl``), which buffers the net by
slack. In p5 the scan enable meets timing, and the worst path is the
register-to-register path in the correction store's lane adder, 16 gates
deep, at -0.002 ns (global placement -0.039 ns).

.. list-table::
   :header-rows: 1

   * - run
     - cells (synth)
     - utilization
     - WNS (ns)
     - TNS (ns)
   * - p1
     - 80,153
     - 49.7%
     - -0.013
     - -0.227
   * - p3
     - 59,576
     - 55.7%
     - 0.000
     - 0.000
   * - p4
     - 57,356
     - 55.75%
     - -0.049
     - -25.421
   * - p5
     - 57,356
     - 55.75%
     - -0.002
     - -0.002

Not checked at placement: hold, routing and the clock tree.
