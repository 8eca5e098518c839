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
