Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each finding below gives the failing case,
its severity, the fix that the specification carries, and the testbench run,
assertion or sign-off run that covers it. Run names are those of the
testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 24 8 30 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An output-channel pair with 12 of its 72 weights INT16 needs 24 lane
       cycles a step against 18. With hold raised only when a lane was a whole
       pair behind, stale corrections were folded.
     - serious
     - Hold is raised from MAC cycle 12 of any step whose corrections are not
       in the fold, which covers the 4-cycle round trip.
     - run ``outliers`` (outliers clustered in one pair, checked against the
       model); assertion in ``column_fold`` that no column sum leaves without
       its corrections
   * - DR-2
     - With the output-channel pair as an outer loop, the ifmap bus needed 24
       words a step and lane load was not averaged: 53.0 MACs a cycle.
     - serious
     - Loop nest row group, ``x``, pair, kernel row, kernel column, channel;
       filter rows of the next pair read into a shadow copy during each step;
       lanes may run one column ahead.
     - runs ``workload`` seeds 1 and 2 (``FIGURE macs_per_cycle``, limit 54.4)
   * - DR-3
     - Words of 8 ``x`` positions of one channel waited 126 cycles against
       the 10-cycle bound, layers could not chain, and ``COLS`` = 3 or 5 gave
       partial words that the SRAMs cannot mask.
     - serious
     - One activation word format everywhere (one ``x``, 4 rows, 2
       channels) and ``COLS`` = 4. The bound was recounted at 9 cycles; the
       4-way tree then needed two cycles at the slow corner, so the
       implementation meets it at exactly 10.
     - assertion in ``reduce_tree`` (10 cycles from ``col_`` to the bank
       write) in every run; run ``chained`` (ofmap of one layer is the ifmap
       of the next)
   * - DR-4
     - Both lanes hold partial corrections for one output, and a
       read-modify-write on the single-port correction SRAM costs 32 accesses
       a step.
     - serious
     - The lanes' partial corrections are added in registers and written
       once: 16 accesses a step.
     - run ``outliers`` (an output with entries in both lanes)
   * - DR-5
     - 230 outliers in input channels 0 and 4 fall in partition 0, against
       2 x 64 list entries.
     - serious
     - A longer list is reported as a list error and the layer start is
       refused; such a layer runs as passes over output-channel groups.
     - run ``list_overflow`` (65 entries, then the same layer in passes)
   * - DR-6
     - A start written during core reset was dropped or reached the
       partitions before they left reset, and the layer deadlocked.
     - serious
     - The start gets SLVERR; after a core reset the sequencer waits for all
       four partitions' ``sts_ready``.
     - run ``core_reset``
   * - DR-7
     - The core cannot know the phase of ``cfg_clk``: a one-cycle done pulse
       is missed half the time and a one-cycle start is seen twice.
     - serious
     - Commands cross as toggles and events as levels that software clears.
     - run ``phases``
   * - DR-8
     - A PE's clock gate closed at core reset keeps stale valids and partial
       sums.
     - serious
     - Every clock gate's enable includes its domain's synchronized reset.
     - run ``core_reset`` (reset while busy, then an exact rerun and no
       stray write)
   * - DR-9
     - One supply point for each bump gives about 2.5% drop, over the tile's
       share.
     - serious
     - Each bump is a 16 um pad with at least two M9 straps of its rail under
       it; the drop is shared as 0.5% (partition) and 1.9% (tile).
     - ``signoff`` ir at both levels on the peak workload (not run yet)
   * - DR-10
     - With ``test_mode`` held at 1 in the flow, OpenSTA passes no edge through
       the clock gates, so shift paths got no hold repair.
     - moderate
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and each
       sign-off mode sets them by case analysis.
     - ``signoff`` timing in mode ``shift`` at the fast corner at both levels
       (not run yet)

The review also recomputed and found sound: the MAC count and cycle budget of
the reference layer, the accumulator widths (24 bits in a PE, 32 bits for
column sums and corrections), the SRAM and list occupancies, the partition
area at 56%, the SRAM read path into the crossbar register, the partition pin
count on the south edge, and the setup relation between ``cfg_clk`` and
``core_clk``. Horizontal routing over the innermost bank is tight and must be
checked at global route.
