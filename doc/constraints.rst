Solsona-NPU timing constraints
==============================

Each level has one SDC file that the flow reads at every stage, from
synthesis to routing, and that sign-off reads as the base of both modes. Each
sign-off mode adds short files of its own. Times are in ps and loads in fF,
the units of the ASAP7 standard-cell Liberty.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read by
   * - ``constraints/pe_cluster.sdc``
     - clock, margins and port budgets of the partition
     - the partition flow, and both sign-off modes of the partition
   * - ``constraints/npu_tile.sdc``
     - clocks, margins, port budgets and reset bounds of the tile
     - the tile flow, and both sign-off modes of the tile
   * - ``constraints/func.sdc``
     - ``scan_en`` and ``test_mode`` held at 0
     - mode ``func`` at both levels
   * - ``constraints/shift.sdc``
     - ``scan_en`` and ``test_mode`` free
     - mode ``shift`` at both levels
   * - ``constraints/pe_cluster_shift.sdc``, ``constraints/npu_tile_shift.sdc``
     - clocks at 100 MHz and tester budgets on every port
     - mode ``shift`` of each level

A sign-off mode reads its files in this order:

.. list-table::
   :header-rows: 1

   * - level
     - mode ``func``
     - mode ``shift``
   * - ``pe_cluster``
     - ``func.sdc``, ``pe_cluster.sdc``
     - ``shift.sdc``, ``pe_cluster.sdc``, ``pe_cluster_shift.sdc``
   * - ``npu_tile``
     - ``func.sdc``, ``npu_tile.sdc``
     - ``shift.sdc``, ``npu_tile.sdc``, ``npu_tile_shift.sdc``

The case analysis comes first, because the level's SDC picks the reference
register for its port budgets from the clocks as they propagate in that mode.
The shift file comes last and redefines the clocks. OpenSTA keeps the
uncertainty of a redefined clock and the port delays that name it, and the
shift file then sets every port delay again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func`` period
     - ``shift`` period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 937 ps
     - 10 ns
     - 28 ps
     - 8 ps
   * - ``cfg_clk`` (tile only)
     - ``cfg_clk``
     - 1874 ps
     - 10 ns
     - 28 ps
     - 8 ps

Both clocks are created on their own ports with their first rising edge at
time 0, so every rising edge of ``cfg_clk`` meets a rising edge of
``core_clk``. They are timed together. A path from ``core_clk`` to
``cfg_clk`` is an ordinary single-cycle path of 937 ps, launched on the
``core_clk`` rising edge midway between two ``cfg_clk`` rising edges, and a
path from ``cfg_clk`` to ``core_clk`` has 937 ps as well. There is no false
path and no clock group between them. The RTL never sends a single-cycle
pulse across, as the specification explains.

``core_clk`` must stay the first clock of each level's SDC, written with a
plain number, because synthesis takes its target period from the first
``create_clock`` in the file.

Every cell and net delay is derated by 5% early and late. The three SRAM
macros (``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_64x28``) have only
a typical Liberty view, so their cell delays are derated by 10% instead. The
pattern ``*/fakeram*`` matches all three in OpenSTA. Any slack that passes
through an SRAM is therefore an estimate.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF. Port delays are counted from the mean clock arrival at the registers.
Before the clock tree is built they count from the ideal clock edge. Once
``::clock_tree_built`` is 1, each budget names the register nearest the mean
arrival as its reference pin, so the budget follows the tree. You must source
the level's SDC again after clock tree synthesis with that variable set, and
before timing repair. Every minimum delay is 0.

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - fabric read stream
     - ``rd_valid``, ``rd_data``, ``rd_last`` in, ``rd_ready`` out
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - fabric write stream
     - ``wr_ready`` in, ``wr_valid``, ``wr_data``, ``wr_last`` out
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - AXI4-Lite slave
     - ``s_axil_*``
     - ``cfg_clk``
     - 900 ps
     - 900 ps
   * - interrupt
     - ``irq``
     - ``cfg_clk``
     - 
     - 900 ps
   * - scan, chains 0 to 6
     - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - scan, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 420 ps
     - 420 ps
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``
     - own domain
     - 0, bounded by 937 ps
     - 

Chain 7 holds only ``cfg_clk`` registers, so its scan ports are timed on
``cfg_clk``. ``scan_en`` and ``test_mode`` reach both domains and are timed on
``core_clk``, the tighter of the two.

Partition
~~~~~~~~~

Every partition port is driven by a register and captured by a register on
both sides of the boundary, with at most one gate between a register and a
pin. The partition's pins are on its south edge, and the top's registers that
drive and capture them stand in the band along the tile's south edge, up to
about 250 um of wire away for ``u_cluster0`` and ``u_cluster3``. The budget of
a port is the time that the path spends outside the partition.

Both halves of each path were estimated in OpenSTA at the SS corner with the
5% late derate, on hand-written netlists whose wires carry the platform's
signal RC (32 ohm and 0.17 fF per um) and the best of zero to three
repeaters.

.. list-table::
   :header-rows: 1

   * - path
     - outside the partition
     - inside the partition
   * - top register to ``xb_``, ``seq_`` or ``rst_n``
     - 300 ps (``DFFHQNx1``, ``AND2x4``, 250 um with one ``BUFx8``)
     - 97 ps (pin driver, up to 60 um, one gate, setup)
   * - ``col_`` or ``sts_`` to top register
     - 277 ps (pin driver, 250 um with one ``BUFx8``, one gate, setup)
     - 132 ps (``DFFHQNx1``, ``AND2x4``, up to 60 um)

Adding 30 ps for the spread of the port registers around the mean clock
arrival gives 330 ps and 307 ps outside. Every functional port of the
partition is budgeted at 420 ps, the same as the tile's own ports, which
covers about 340 um of wire and so leaves the top room for detours around the
banks. The partition then has 909 ps less 420 ps, that is 489 ps, for its own
side of each path, against the 97 ps and 132 ps that it needs.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - ``func`` budget
     - ``shift`` budget
   * - ``xb_*``, ``seq_*``, ``rst_n``
     - in
     - 420 ps
     - 3.0 ns
   * - ``col_*``, ``sts_*``
     - out
     - 420 ps
     - 3.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in*``
     - in
     - 420 ps
     - 3.0 ns
   * - ``scan_out*``
     - out
     - 420 ps
     - 3.0 ns

The partition's sign-off configuration carries the same budgets, driver and
load as its port limits.

When you write the partition's timing views, leave out ``set_driving_cell``,
because ``write_timing_model`` would add the clock port driver's delay to
every arc.

Modes
-----

The flow's SDC leaves ``scan_en`` and ``test_mode`` free. With
``test_mode`` held at 1, OpenSTA passes no rising clock edge through an ICG,
so every register behind a clock gate would have no clock. Mode ``func``
holds both ports at 0. Mode ``shift`` holds neither, so that each gate passes
its clock, every scan flop keeps a clocked, timed scan input, and the
``scan_en`` tree is timed from its 3.0 ns port budget at the 100 MHz shift
clock, for setup at SS and hold at FF. The tester switches ``scan_en``
between shift and capture at the shift rate. A hold miss between two scan flops in
different PEs therefore shows in mode ``shift`` at the fast corner, which no
slower shift clock could cure in silicon. The gates' own enable checks are
timed in that mode as well, which is pessimistic, because ``test_mode`` is
static during shift.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - port delays
   * - ``func``
     - 0
     - 0
     - 937 ps and 1874 ps
     - as in the tables above
   * - ``shift``
     - free
     - free
     - both 10 ns, rising together
     - 3.0 ns on every port except the tile's resets

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - file
     - reason
   * - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - ``func.sdc``
     - functional mode shifts nothing, and each clock gate follows its enable
   * - ``set_multicycle_path -setup 7`` and ``-hold 6`` from ``scan_en``, and
       ``-setup -end 3`` and ``-hold -end 2`` from ``scan_en`` to ``cfg_clk``
     - the tile flow's floorplan and clock tree scripts, never a sign-off mode
     - mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` times it at the
       100 MHz shift clock, so the flow gives its tree seven core clock periods
       for setup (6,559 ps, inside the 7,000 ps that the shift budget leaves)
       and keeps the hold check on the launching edge. For the ``cfg_clk``
       registers of chain 7 the first pair would count setup in ``cfg_clk``
       cycles and hold in ``core_clk`` cycles, so the tree stage adds a pair
       that counts both in ``cfg_clk`` cycles (5,622 ps for setup). The pairs
       act through placement, and the false path below overrides their setup
       from the clock tree on. Sign-off's mode ``shift`` is the check of this
       exception.
   * - ``set_false_path -setup`` from ``scan_en`` and ``test_mode``
     - the tile flow's clock tree script, never a sign-off mode
     - mode ``func`` holds both at 0 and mode ``shift`` times both trees at the
       100 MHz shift clock, so their setup at the functional period is never
       judged, while their trees of about 10,800 sinks in each partition would
       take most of the tile's repair. Hold repair still sees them. Sign-off's
       mode ``shift`` is the check of this exception.
   * - ``set_max_delay -ignore_clock_latency 937`` from ``core_rst_n`` and
       ``cfg_rst_n``
     - ``npu_tile.sdc``
     - each reset is asynchronous at its pin and drives only the first stage
       of its synchronizer, so its wire is bounded to one ``core_clk`` period
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``cfg_rst_n``
     - ``npu_tile.sdc``
     - a hold check has no meaning for an asynchronous pin

Each reset port also has an input delay of 0 on its own clock, so that
``check_setup`` counts it and the bound covers the wire from the pin alone.
Sign-off's modes have no multicycle path, no false path inside a clock and
no clock group. The flow-only exceptions above stay in the flow's own SDC,
which the views leave out: the views hold the SDC of each sign-off mode
(``npu_tile_func.sdc`` and ``npu_tile_shift.sdc``, and the same pair for the
partition).
The partition's ``rst_n`` comes from a register of the top and is an ordinary
``core_clk`` port.

Checks
------

Sign-off's early run (``signoff run --early``) reads these files on a level's
synthesized netlist in both modes at every corner and judges the periods,
uncertainty, derates, port budgets, drivers, loads, unconstrained endpoints
and exceptions. Before scan insertion the chains are not stitched, so
``scan_out`` is constant and the shift paths are not yet timed. Those are
judged only on the flow's netlist with scan. The partition budgets above are
estimates from hand-written paths, and the placed design's port paths are the
test of them.
