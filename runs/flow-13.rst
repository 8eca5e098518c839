==============================================================
flow-13: the release run, with revision B's antenna sessions
==============================================================

This run is ``make -j 3 signoff`` from an empty build folder in a fresh
clone. It started at ``75d10ca`` and was brought forward by ``git pull`` to
``cc3d516`` during its route stage, before revision B's layout ran. The
commits between change only revision B's layout script
(``eco/revision_b/layout.tcl``) and its README, whose fixes were being
tried on flow-12's database at the time (section Revision B's layout).
The base stages' inputs are those of ``cc3d516`` and of every later commit
(the base stages have the inputs of flow-12's, which ran from
``dcd47fd``); revision B's layout script changed again while the run went
on, as told below, and its last layout ran at ``d927948``.

The clone was brought forward again, by ``git pull`` to ``202bbc2``, before
revision B's layout started (its layout script only). At 01:41 a kill meant
for a revision B session in flow-12's clone matched every OpenROAD running
``layout.tcl`` by name and also ended this run's revision B layout session;
make stopped after the base's sign-off and hand-off had finished. The run
was resumed in the same build folder with
``make -j 3 eco_signoff own_checks eco_handoff`` at ``d72f738`` (section
Revision B's layout gives the layout changes between), which reran
revision B's layout from its first session and nothing of the base. When
the second timing session stopped with RSZ-0074 on flow-12's base, that
make was stopped too (by process group) during its first timing session,
and started again the same way at ``d927948``, where the timing session
runs only on request; revision B's layout then ends as try 6's does.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - about 12 min
     - the inputs of flow-12
   * - clock tree
     - 282 s
     - setup +1.007 ns at ss, hold +0.079 ns at ff on placement parasitics
   * - balance
     - 924 s
     - overflow 0
   * - global route
     - 2,958 s
     - overflow 0
   * - route
     - 3,902 s
     - 79 nets over the antenna ratio, then 10 left to the ECO; 0 router
       violations
   * - ECO
     - 4,743 s
     - five rounds; 0 router violations, 0 antenna violations, 0 open nets;
       setup +0.429 ns, hold +0.080 ns
   * - clock_fix
     - 792 s
     - setup +0.429 ns, hold +0.002 ns at ff; 0 router violations
   * - finish
     - 246 s
     - 33 markers in the finish stage's check, 0 antenna violations;
       first grant 1.601, 2.082, 1.712 and 1.632 ns

Every figure of the base equals flow-12's, and the final DEF is byte for
byte flow-12's (MD5 43ceeeba14cda9288ad0d5f2243931fa for both). The stages
ran at 8 threads, as in flow-12, from inputs of the same content.

Base sign-off
=============

``signoff run signoff/chip_eq.toml -j 8`` (from ``make base_signoff``):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 439 s
   PASS  electrical   19 of 19 items passed, 428 s
   PASS  clocks       16 of 16 items passed, 787 s
   PASS  lvs          10 of 10 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 2333 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_chip_cycles=20 synth_cells=95773 die_area_um2=5.1549e+06
     core_area_um2=5.0484e+06 cell_area_um2=8.7119e+05 wire_length_um=3.787e+06
     power_mw=161.71 period_ns=13.021 setup_slack_ns=0.40142
     hold_slack_ns=0.001891 timed_endpoints=54475 exceptions=6
     excepted_endpoints=5674 max_delays_ns=63.021
   SIGNOFF PASS chip_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its items: setup +0.40142 ns at ss (func, m_axis_tready to
u_packer/stored[2]), hold +0.001891 ns at ff (func and shift, a transform
buffer entry), clock pins at most 140.66 ps at tt on 11,270 pins, port skew
at most 0.092 ns, 161.7 mW at tt on the sustained workload, static drop
0.039% (VDD) and 0.038% (VSS).

``make handoff`` wrote the base's views, read back in OpenSTA: setup
+0.405 ns at ss and hold +0.002 ns at ff in the functional mode, against
sign-off's +0.401 and +0.002 ns.

Own checks on the base
======================

Run by hand on flow-13's final database while revision B's layout ran
(``make own_checks`` runs them again after revision B's layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tests/clock/check_clock_tree.sh on 11_final.odb
     - PASS: insertion 3.708 ns and skew 0.545 ns at ss, 1.376 and 0.179 ns
       at ff (131 s)
   * - tests/clock/compare_wires.sh, 10_route.odb against 11_final.odb
     - FAIL: 72 of 138 held nets changed (clock_wires_held)
   * - tests/scan/run.sh on 11_final.odb
     - PASS (536 s)
   * - tests/xcheck/run.sh on 11_final.odb
     - PASS (37 s)
   * - tests/floorplan/check_floorplan.sh
     - PASS
   * - tests/trace/run.sh netlist 1_synth.v
     - PASS, four workloads (270 s)
   * - tests/trace/run.sh netlist 11_final.v
     - PASS, four workloads (319 s)

The floorplan check was also run on flow-12's final database, where its
scheduler-reserve item reads 63% cell density against the 60% of
placement, since repair and clock cells stand there by then; that item is
meant for the placed design. ``make own_checks`` runs the floorplan check
on revision B's final database too, where the same item is expected to
miss for the same reason.

``tests/eco/count_rerouted.py`` was seen to fail on a missing DEF, on a DEF
cut short (no END NETS) and on a DEF with a garbled line in NETS.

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
       ahead and cross_distance registers; stopped during routing. The
       same repair with base cells free read +0.069 ns in a scratch session
       (six scheduler cells sized, nine buffers)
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
     - on flow-12's base: -2.734 ns on the extraction of session 0's routes,
       -0.683 ns after the repair (7 cells added, 26 sized, 4 base cells
       given their old master back), 0 router violations and 2 antenna
       violations once routed again; the next timing session read
       -6.372 ns on the extraction of those routes. The incremental global
       route, run around the repair as in session 0, routed the changed
       nets long through the crowded scheduler, so the repair's figure did
       not hold once routed. A second timing session stopped in
       repair_design (RSZ-0074, no tree from the global routes for
       ``u_scheduler/pend[1]``). From ``d927948`` the timing session runs
       only with ECO_TIMING_REPAIR=1

Revision B in this run
======================

Before the stop, the make had made revision B's edit on flow-13's base
(73 cells added, 3 removed, 19 nets cut, 145 nets listed) and proved it
(24,477 compare points over 11,270 registers, 8 macros and 81 output
bits). The resumed make kept both. Its first session at ``d72f738``
repeated flow-12's try 6 figure for figure; the layout was then run again
at ``d927948``: session 0 (73 edit cells, 89 cells added in all, 3 base
cells sized in place, 0 moved, 174 nets routed, +0.278 ns on placement
estimates, 0 router violations, 2 nets over the antenna ratio), then one
antenna session (11 diodes, 0 cells moved, 80 nets routed again, 71 of them
trunk and hub nets; 0 router and 0 antenna violations). The layout took
about 35 minutes.

``signoff run signoff/chip_eq_b.toml -j 8`` (from ``make eco_signoff``):

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 336 s
         fail slew/func/ss_100C_1v60: 29 pins over; worst u_scheduler/_11319_/Y 4.501 ns (at most 1.492)
         fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_scheduler/_11319_/Y 67.95 fF (at most 20.15)
   FAIL  slack        44 of 45 items passed, 343 s
         fail setup/func/ss_100C_1v60: -2.7265 ns (at least 0), u_scheduler/step[5]$_DFFE_PN0P_/Q
           to u_scheduler/ahead[283]$_DFF_PN0_/D; 665 of 25694 endpoints miss, by 912.3 ns in all
   PASS  frozen       6 of 6 items passed, 409 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  lvs          10 of 10 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for chip_eq-revision_b
   figures: ... cell_area_um2=8.7197e+05 wire_length_um=3.8005e+06 power_mw=161.75
     setup_slack_ns=-2.7265 hold_slack_ns=0.001891 ...
   SIGNOFF FAIL chip_eq-revision_b (not signed off): 27 passed; failed: slack, electrical, record

Revision B's figures were not recorded into runs/signoff.csv, since its
slack and electrical items fail. ``make eco_handoff`` wrote its views to
``build/handoff/revision_b``, read back in OpenSTA at -2.690 ns of setup at
ss and +0.002 ns of hold at ff; its grant-trace comparison passes all 12
rows (RTL, synthesized and final netlists on the four workloads, against
revision B's model) and finds the planted difference.

``make own_checks``: 12 passed, 3 failed. Passed: the clock check on both
final databases (revision B: 3.708 ns and 0.545 ns at ss, 1.376 and
0.179 ns at ff, as the base), scan and four-state on both, the floorplan
check on the base's placement, revision B's patch tests
(eco/revision_b/run.sh), and the grant traces of the base's synthesized and
final netlists and of revision B's. Failed: compare_wires on the base (72
of 138 held nets changed) and on revision B (73 of 138), and the floorplan
check on revision B's final database, whose scheduler-reserve item reads
63% against 60%, as it does on the base's final database.

The nets that revision B's layout changed (nets_rerouted), counted by
``tests/eco/count_rerouted.py`` (the script of ``make eco_rerouted``)
against the base's final DEF: in this run 269 nets with changed wires (34
of them clock nets) and 86 new nets, none removed; on try 4's layout on
flow-12's base 236 changed (30 clock nets) and 70 new.
