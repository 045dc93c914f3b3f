Layout patch of ECO reg_reset_load (runs e2 to e5)
==================================================

The patch takes release 1.2's routed tile (run t21, which the rebuild r13a
repeats exactly) and adds the register block's new ``LAYER_START`` rule. It
runs in ``eco/reg_reset_load/stage.py``, one stage after the other, each
redone only when the content of its inputs changes:

1. ``src``: the RTL and the testbench copied to ``build/eco/reg_reset_load/src``
   with ``rtl.patch`` and ``test.patch`` applied.
2. ``synth``: the copy synthesized with release 1.2's settings. The netlist
   equals the one that the derivation was written on except for the source
   paths in its attributes.
3. ``derive``: ``derive_patch.py`` compares every register input, clock-gate
   enable, macro input and output port of release 1.2's final netlist with
   the new synthesis. Random patterns and SAT on the 948 sinks that read a
   function the old netlist lacks find 3 changed sinks, the D pins of
   ``u_regs/layer_cmd_toggle``, ``u_regs/s_axil_bresp[1]`` and
   ``u_regs/start_error``. Their cones are copied with every equal net reused:
   21 cells are added and 16 swept (14 gates and the repair buffers
   ``wire11287`` and ``place5012``), and 63 nets change their pins.
4. ``place``: each new cell takes the free place within 12 um of its seed
   (the mean of the cells that it joins) that the fewest M2 and M3 wires
   cross, fill under it is removed, and every start cell stays locked.
   ``repair_design`` and ``repair_timing`` then work on the patch's nets
   alone, with every start cell and every other net ``dont_touch``.
5. ``route``: the patch's nets are routed in a scratch session read from the
   placed DEF, with every other net held as special wires (its patch
   rectangles included), and the new wiring is spliced into the database.
   ``check_drc`` then lists the rule markers next to the routed nets.
6. ``finish`` and ``views``: the flow's final report, GDS and views.

Run e2: cells under M2 wires
----------------------------

The first placement legalized the new cells in cleared fill with
``detailed_placement``. Most landed under other nets' M2 wires (up to 7 of
them across one cell), and the scratch route ended each pass with the same
shorts at their pins::

   [INFO DRT-0199]   Number of violations = 11.
   Viol/Layer          M2
   Short               11

The run was stopped after 42 passes. The held wires also lacked the
64,313 patch rectangles of the DEF, which the wire path iterator leaves out.
``place.py`` now chooses places by the wires that cross them (0 on 18 of the
21 cells), and ``route.py`` reads the patch rectangles from the DEF.

Run e3: slew, setup, routing and frozen misses
----------------------------------------------

With that placement the 63 nets routed with 0 violations in 264 s, and
sign-off of the patched tile passed ``equiv``, ``rtl``, ``gatesim``,
``bench``, ``lvs``, ``grid``, ``power`` and ``ir``. It failed four checks
before it was stopped:

* ``frozen``: the 16 swept cells, which ``[frozen]`` now lists under
  ``except`` with their reason.
* ``electrical``: 7 pins over the slew limit at SS, worst
  ``eco_reg_reset_load_6/B`` at 0.511 ns (limit 0.32 ns), on long patch nets
  driven by the copied gates.
* ``slack``: setup -0.126 ns at SS on 425 endpoints. The patch read the core
  reset flop's ``QN`` net directly, whose load rose to 35.6 fF, so the slew
  at that pin reached 0.46 ns and slowed the whole reset tree.
* ``routing``: 14 corner-spacing markers (M2 20 nm against 18), each between
  a routed net and a held one.

Run e4: repair on the patch's nets
----------------------------------

``place.py`` now runs ``repair_design`` (20% slew and capacitance margin)
and ``repair_timing -setup`` on the patch's nets with everything else
``dont_touch``. It inserted 13 buffers in 5 nets, the core reset net among
them, and found no setup miss left on placement parasitics::

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 5 nets.

Routing the 76 nets again left 18 ``check_drc`` markers next to them, all of
corner spacing. Three ways to remove them were tried:

* Routing again, in a second pass, the held nets that the markers named (17
  nets): 16 new markers appeared next to those nets, one on a ``cfg_clk``
  leaf, so the passes did not converge.
* An obstruction over each marker: the router stayed at 3 violations for 20
  passes.
* A 1 nm square 3 nm out from every convex corner of the held M2 and M3
  shapes, so that the plain spacing of 18 nm to the square keeps 20 nm to
  the corner: the same 18 markers at the same places.

The markers come from the router's closing min-area patches. For example
``eco_reg_reset_load_net_15`` gets ``RECT ( -9 -34 9 -17 )`` below its VIA34
on M3, whose corner stands 18 nm across and 3 nm down from the corner of
``u_seq/_0114_``'s via enclosure. The router does not hold these patches to
corner spacing against special wires.

Run e5: the stage as make runs it
---------------------------------

``eco/reg_reset_load/stage.py views`` on run t21's database, then sign-off
with ``--record``: SIGNOFF FAIL, 27 checks pass, ``routing``, ``drc`` and
``goals`` fail::

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 137 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  frozen       7 of 7 items passed, 243 s
   FAIL  routing      5 of 7 items passed, 901 s
         fail rules/Corner_Spacing/M2: 3 ...
         fail rules/Corner_Spacing/M3: 15 ...
   FAIL  drc          3 of 5 items passed, 1852 s
         fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  goals        4 of 5 items passed, 0 s
         fail setup_slack_ns: 0.005702 (at least 0.006)

The routing and deck markers are the 18 corners that ``check_drc`` listed in
the route stage. The setup goal is missed by 0.3 ps: the worst path runs from
the core reset flop into ``u_xbar/bank_wdata[400]`` (+5.7 ps, run t21: the
same family of paths at +8.0 ps), because the repair put a buffer on the
reset flop's ``QN`` net, which the patch joins. Every other check passes,
``equiv``, ``rtl``, ``gatesim`` (every bench run, the new case included),
``lvs``, ``ir`` and ``mutants`` among them. Flat timing with run b8, the scan
flush (8 chains), the floorplan check and ``scripts/measure.py`` pass on the
patched tile.

.. list-table::
   :header-rows: 1

   * - figure
     - ``npu_tile`` (t21)
     - ``npu_tile_eco`` (e5)
   * - cells added, removed, resized
     - 
     - 34 (21 copied gates, 2.435 um2; 13 repair buffers, 1.123 um2), 16 (1.808 um2), 0
   * - cells moved
     - 
     - 0
   * - nets rerouted
     - 
     - 92: the 76 routed nets of the patch and the 16 nets removed with the swept cells; none beyond the patch's own
   * - placed cells, cell area
     - 36,209, 4,880.03 um2
     - 36,227, 4,881.78 um2
   * - setup, hold at sign-off
     - +0.0080, +0.0155 ns
     - +0.0057, +0.0155 ns
   * - flat setup, hold with b8
     - +0.008, +0.002 ns
     - +0.006, +0.002 ns
   * - port-register spread, clock slew (TT)
     - 33.7 ps, 32.6 ps
     - 33.4 ps, 32.6 ps
   * - ``core_clk`` register insertion, partitions, ``cfg_clk`` (SS)
     - 504.0 ps, +0.6 ps, -4.3 ps
     - 504.0 ps, +0.6 ps, -3.5 ps
   * - power at the peak workload (TT), leakage
     - 193.207 mW, 1.0522 mW
     - 193.207 mW, 1.0522 mW
   * - wire length
     - 460,791 um
     - 462,517 um

Not run: a layout check of the patch beyond sign-off's, and the deck on the
windows that sign-off did not draw.
