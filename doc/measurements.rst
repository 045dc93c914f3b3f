Measurements
============

Solsona-NPU is signed off one level at a time. The partition ``pe_cluster``
is timed alone, and the top ``npu_tile`` sees its four copies through the
partition's Liberty view, so no sign-off run times a path through both
levels. Two scripts of the project cover this and the targets that no
sign-off check judges. ``scripts/flat_timing.py`` times the tile flat across
both levels, and ``scripts/measure.py`` measures the floorplan, threshold,
clock and IR figures. Both read the output folder of a full sign-off run of
each level (``build/signoff/pe_cluster`` and
``build/signoff/npu_tile``), so you run them once ``signoff run`` has
finished at each level. Each accepts ``--level pe_cluster``, which runs it on
the partition alone before the top exists.

Both scripts fail when an input is missing, a tool fails or runs out of time,
or a line of a tool's output cannot be read. None of these ever gives a pass
or a zero.

Flat timing
-----------

Each mode of the sign-off configuration is timed at the slow and the fast
corner in its own ``sta`` session. A session reads the corner's Liberty (the
flow's ``WC_NLDM_LIB_FILES`` or ``BC_NLDM_LIB_FILES`` and the three SRAM
views), the partition's and the top's ``layout/final.v``, and links
``npu_tile``. It reads the top's ``parasitics/SS.spef`` or ``FF.spef``, then
the partition's file once for each ``u_cluster`` instance with ``read_spef
-path``. It sources the mode's SDC files in the order that the sign-off
configuration lists them, sets the derates of the constraints document
(Clocks) and propagates the clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - fails when
   * - setup WNS and TNS, with the count of failing endpoints
     - WNS is negative
   * - hold WNS and THS, with the count of failing endpoints
     - WNS is negative
   * - unconstrained endpoints (``check_setup``)
     - any
   * - parasitics names not found in the netlists
     - any
   * - drivers without parasitics
     - reported only (unloaded outputs and clock dummy loads show here)

Run it from the project root:

.. code-block:: sh

   python3 scripts/flat_timing.py                       # both levels flat
   python3 scripts/flat_timing.py --level pe_cluster    # the partition alone
   python3 scripts/flat_timing.py --modes func --corners slow --jobs 1

It prints one table row for each session, writes ``MODE_CORNER.rpt`` with the
figures and the worst setup and hold paths into ``build/flat_timing/LEVEL``,
and exits with 1 on negative slack, an unconstrained endpoint or a session
that could not run. ``--partition-netlist``, ``--top-netlist``,
``--partition-spef`` and ``--top-spef`` point at other files (``{corner}``
in a parasitics path stands for ``SS`` or ``FF``). ``--jobs`` sets how many
sessions run at once and ``--timeout`` the seconds allowed for each.

Hold inside the partition reads within 0.05 ps of the partition's own run
flat, and the crossbar inputs up to 6.0 ps worse, which the partition's hold
margin of the specification (Sizes and margins) is kept for. Note that ``at_mean_arrival`` counts every register
of the flat design, the partitions' included, so the tile's port budgets can
move slightly against the top's own sign-off run.

The SEQ Liberty files are read from a run-time copy in the output folder, in
which the clock gates' falling arc has lost its condition. Sign-off makes the
same change, because OpenSTA otherwise passes no rising edge through a clock
gate that is held open.

Targets and figures
-------------------

``scripts/measure.py`` reads ``layout/final.odb``, the parasitics and
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each level.

.. list-table::
   :header-rows: 1

   * - figure
     - level
     - target
     - how it is measured
   * - utilization
     - ``pe_cluster``
     - 56% within one point
     - standard cells, taps and macros over the core area, fill and decap left
       out
   * - outline
     - ``pe_cluster``
     - 1.2:1 within 0.01
     - die width over die height
   * - plain channel
     - ``npu_tile``
     - at most 12 um
     - gap between neighbouring ``u_cluster`` instance boxes
   * - SLVT share
     - both
     - at most 32%
     - cells whose master ends in ``_SL`` over all standard cells (fill, decap
       and taps left out)
   * - clock latency and skew
     - both
     - reported
     - see below
   * - IR maps
     - both
     - reported
     - see below

The specification counts utilization after placement and before the clock
tree, so the target is judged on the flow's ``3_place.odb`` (``--placed``
names another). The final layout's figure, which the tree and the repair
buffers raise, is reported beside it and not judged.

Clock figures come from one ``openroad`` session per corner on the final
database with its parasitics and the level's ``func`` constraints, clocks
propagated. For each clock the script gives the smallest, mean and largest
late arrival of the rising edge at the register clock pins (clock gates left
out), at the SRAM clock pins and, at the top, at the partitions' clock pins,
together with the setup and hold skew of ``report_clock_skew``. Note that
``report_clock_skew`` adds the clock uncertainty. For reference, sign-off
holds the registers on port paths within 5% of the period or 30 ps of the
mean arrival on ASAP7.

The IR maps show the static drop at the peak workload of each supply net
against 0.7 V for ``VDD`` and 0 V for ``VSS``, each pixel holding the worst
pin inside it. The worst drop in mV and in percent of 0.7 V is printed above
the map and marked with a red cross. The maps are written to
``runs/img/ir_LEVEL_NET.png``. Sign-off judges the drop itself.

Run it from the project root:

.. code-block:: sh

   python3 scripts/measure.py                        # both levels
   python3 scripts/measure.py --level pe_cluster     # the partition alone
   python3 scripts/measure.py --level pe_cluster --only layout \
       --odb build/pe_cluster/results/asap7/pe_cluster/base/3_place.odb

The report goes to ``build/measure/measure.txt`` and ``measure.json`` (or
``measure_LEVEL`` for one level). The script exits with 1 when a target is
missed or a figure could not be measured. ``--only`` picks some of the groups
``layout``, ``clocks`` and ``ir``, and the report names the groups that were
measured. With a single ``--level``, ``--signoff``, ``--odb``, ``--spef`` and
``--ir`` point at other inputs.
