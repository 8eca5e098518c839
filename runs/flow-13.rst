==============================================================
flow-13: the release run, with revision B's antenna sessions
==============================================================

This run is ``make -j 3 signoff`` from an empty build folder in a fresh
clone. It started at ``75d10ca`` and was brought forward by ``git pull`` to
``cc3d516`` during its route stage, before revision B's layout ran. The
commits between change only revision B's layout script
(``eco/revision_b/layout.tcl``) and its README, whose fixes were being
tried on flow-12's database at the time (section Revision B's layout).
Every stage input is therefore that of ``cc3d516``; later commits change
documents, records and a counting script only, unless named below. The
base stages have the inputs of flow-12's, which ran from ``dcd47fd``.

RESULTS_PENDING

Revision B's layout
===================

flow-12's revision B layout stopped in its antenna pass with DRT-0352. The
layout was then tried four times on flow-12's final database, in flow-12's
clone, before this run reached it. Each try starts from the same proved
edit; the first session is the same in all four and ends with 73 cells
added, 0 resized, 0 moved, setup +0.091 ns at ss and hold +0.002 ns at ff
on the base's extraction, 0 router violations and 3 nets over the antenna
ratio (``u_scheduler/cross_distance[14]``, ``u_scheduler/older[1]`` and
``eco_b_net_patch__020_``, side-area ratios of 574, 734 and 1,890 on met3
against 400).

.. list-table:: Tries of revision B's antenna repair on flow-12's database
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - Method
     - Outcome
   * - 1 (flow-12)
     - repair_antennas and a second detailed route in the first session
     - DRT-0352: the second detailed route refused the guides, which the
       incremental global route had marked congested
   * - 2 (``8cf6d0f``)
     - a session of its own on the written routes, with the tie cells'
       placement padding of the base's ECO rounds
     - DPL-0033: check_placement refused 30 tie cells that the base had
       placed, before any diode was placed
   * - 3 (``637213f``)
     - no padding; repair_antennas, then an incremental global route and a
       detailed route of the 9 diode nets
     - 0 router violations, but 5 hub nets over the ratio. The next session
       stopped with DRT-0206 (open hub nets), 39 trunk and hub nets having
       pins outside their guides. The guides had grown from 1,090,711 to
       1,426,228 and then 2,097,457: after repair_antennas, which routes the
       diode nets globally itself, the incremental global route of a fresh
       session wrote every net's guides again beside the old ones (shown in
       a scratch session on the same database)
   * - 4 (``8af324a``)
     - no incremental global route; the diode nets and the 138 trunk and
       hub nets destroyed and routed again within their guides, as the
       base's ECO rounds route the trunk and hub nets in every round
     - 11 diodes on 9 nets, 0 cells moved, 1,090,636 guides; 0 router
       violations and 0 antenna violations in the first antenna session

The four tries above ended with routes that sign-off's drc, lvs, routing,
antenna, frozen, clocks and gatesim checks pass (a full sign-off run of
revision B on try 4's layout, in flow-12's clone), but slack and electrical
failed: setup -5.601 ns at ss, 112 pins over the slew limit and 16 over
the capacitance limit (``eco_b_patch_71``, an o21ai_4, drove 296.2 fF
against 137.3 fF). The layout had read +0.091 ns: its repair timed the
edit on the base's extraction, where a net that the edit cut keeps the
base's parasitic network, whose driver is no longer on the net, so the
new driver saw almost no load. Three repairs followed, each laid out on
flow-12's database:

.. list-table:: Timing repair of revision B's layout on flow-12's database
   :header-rows: 1
   :widths: 8 46 46

   * - Try
     - Method
     - Outcome
   * - 5 (``187b1ff``)
     - every net estimated from the placement; repair_design on the nets
       that the edit's cells drive (every other net held), then setup by
       sizing the edit's cells only
     - 5 cells sized and 4 buffers; setup -1.922 ns on the estimates, on
       paths from the pend registers through the new first grant to the
       ahead and cross_distance registers. The same repair with base cells
       free read +0.069 ns in a scratch session (six scheduler cells
       sized, nine buffers)
   * - 6 (``202bbc2``)
     - as 5, then setup by sizing, buffering and cloning with base cells
       free (no buffer removed), a sized base cell that overlaps a base
       neighbour given its old master back
     - 89 cells added, 3 base cells sized in place (2 given their old
       master back), +0.278 ns on the estimates; routed and extracted,
       -2.727 ns: the edit's nets run long through the scheduler's crowded
       area (``eco_b_patch_36``, a nand2_1 with three loads, drove 89 fF
       and slewed 1.455 ns at ss)
   * - 7 (``67e88f8``)
     - as 6, then a timing session on an extraction of session 0's
       routes: the same repair on the extracted nets, the changed cells
       legalized with every other cell locked, and their nets routed again
     - TIMING_PENDING
