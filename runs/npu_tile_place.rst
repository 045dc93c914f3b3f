Tile placement, runs t1 to t3
=============================

.. image:: img/npu_tile_placed.png

The top places on a die of 597 x 179 um, larger than the planned 490 x 155
um, because the partition came out at 145.6 x 121.5 um. The four partitions
stand in a row with 4.3 um channels, and the eight banks stand in facing
pairs either side of the centre. The 640 registers fed by the banks' read
data sit in a fence between the bank groups, the farthest 115.4 um from its
bank pins (limit 120 um). The partition enters as its abstract from the
placed stage, with ideal clocks, so these figures are estimates.

Both runs miss the placed target by far. The failing paths start at the
requantization scale latched in ``tile_seq`` and end in the first stage of
the 32 x 16 multiplier in ``reduce_tree``:

::

   Startpoint: u_seq/layer_scale[13]
   Endpoint:   u_reduce/partial_sum[0][44]
   logic depth 20, slack -0.425

Placement also pulls ``reduce_tree`` (18,800 cells) out toward the
column-sum pins of the outer partitions, about 220 um from the centre. The
fix is in the RTL: the scale is constant during a layer, so its radix-4 Booth
digits are recoded once at the layer's start into registers of
``reduce_tree``, and the first multiplier stage is left with a select and a
short carry-save tree.

Run t3 has that change, and the setup repair after resizing that the
partition also got. At global placement the worst paths ran from
``wr_ready`` into the write stream's output queue (-0.193 ns, 7 gates). The
repair leaves a worst path of -0.005 ns from ``scan_en`` into the
crossbar's write-data registers, and every ``reduce_tree`` endpoint meets
setup. The synthesized top fell from 32,042 to 29,154 cells, because the
reduction's data registers lost their reset.

::

   Startpoint: scan_en
   Endpoint:   u_xbar/bank_wdata[468] (SE)
   logic depth 4, slack -0.005

.. list-table::
   :header-rows: 1

   * - run
     - cells (synth)
     - WNS (ns)
     - TNS (ns)
   * - t1
     - 33,480
     - -0.268
     - -175.321
   * - t2
     - 32,042
     - -0.425
     - -204.529
   * - t3
     - 29,154
     - -0.005
     - -0.137

Not checked at placement: hold, routing and the clock tree.
