====================================================
flow-10: clock leaves balanced again after the tree
====================================================

This run is ``make`` from an empty build folder in a fresh clone, brought
forward by ``git pull`` between its stages. Each time, make went on from
the first stage whose inputs had changed and reused the rest by their
checksums:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Stages run
   * - ``make cts``
     - ``02a733d``
     - synthesis to the tree
   * - ``make route``
     - ``b6cd839``
     - the new balance stage, global route and route (a start at
       ``ac1a1b7`` was stopped in its global route, below)
   * - ``make -j 3 signoff``
     - ``27e40d8``
     - the ECO stage, while revision B's synthesis stopped (below)
   * - ``make -j 3 signoff``
     - ``659b309``
     - the finish stage, then both sign-off runs, the own checks and the
       hand-off views side by side (below)

Thread counts are the committed ones: 8 for the flow stages and 12 for
detailed routing and the ECO rounds.

Placement
=========

The placed cells' checksum is flow-9's and that of flow-9's repeat under
``env -i``, so three placements of one netlist now agree cell for cell::

    place_checksum: 7bb9bf2d30f24968123d70876c1010a3827173f97bcfd7aae6cd4edb62a483d7 over 141046 cells

The tree stage gave flow-9's figures to the picosecond (leaves 3.172 to
3.671 ns on placement parasitics, 4,701 pads, register clock pins at most
0.126 ns at tt).

Clock leaves balanced again
===========================

flow-9's routed leaves spread 0.684 ns at ss, because the tree stage sets
its pads on placement parasitics. Two new steps set them again
(``flow/scripts/rebalance.tcl``, doc/plan.rst, Clock tree): a balance stage
after the first global route (``route_balance``, ``9_balance.odb``), and the
ECO's first round on its own extraction. Each adds a clkbuf_2 in front of a
leaf that arrives more than half a pad early and takes pads off a leaf more
than half a pad late, toward half a pad below the latest leaf that has no
pad.

The balance first ran inside the global-route stage, and repair_design then
stopped there with ``[ERROR EST-0104] inconsistent parasitics state``. The
balance is therefore a stage of its own, and the repair reads its saved
global routes in a new session (tried on flow-9's database first).

.. list-table:: Leaves at the slow corner, earliest to latest mean arrival
   :header-rows: 1

   * - Point
     - Parasitics
     - Leaves (ns)
     - Pads added, taken off
   * - Global route, before the balance
     - global routes
     - 3.065 to 3.599
     -
   * - Balance stage, two rounds
     - global routes
     - 3.156 to 3.481
     - 1,218 and 66
   * - Route stage (tests/clock, all sinks)
     - extracted
     - 3.052 to 3.710 (skew 0.658)
     -
   * - ECO round 1, two passes
     - extracted, new nets on wire-load estimates
     - 3.172 to 3.374
     - 204 and 478
   * - ECO round 1, routed (tests/clock, all sinks)
     - extracted
     - 3.162 to 4.597 (skew 1.435)
     -

The balance on the global routes did not carry over to the detailed
routes: the routed branches moved by up to 0.3 ns against their global
routes, as on flow-9, and the skew stayed at 0.658 ns.

The ECO's balance left the leaves within 0.2 ns on its estimate, but once
routed the latest sinks were 0.9 ns later. The latest path shows why::

    clock_tree_644_buffer/X (clkbuf_16)      0.054 pF  0.113 ns slew  0.304 ns
    clock_pad_398_buffer/X (clkbuf_2)        0.069 pF  0.578 ns slew  0.545 ns
    clock_repad_1252_buffer/X (clkbuf_2)     0.102 pF  0.846 ns slew  0.898 ns
    u_fht/.../u_gate_clone1830/GCLK          0.022 pF  0.148 ns slew  0.590 ns

The pad lies 27 µm from its gate clone, yet its net carries 0.102 pF. The
pad nets are clock nets between clock cells, so the router keeps them on
met3 and met4 (``set_routing_layers -clock met3-met4``), and the round's
incremental global route, with 56 congested edges around the transform,
sent some of them on detours of several hundred microns. The route stage's
full global route had placed the same kind of nets without them. Under 22
of 5,587 pads lie more than 50 µm from their load. The next step is to
route the pad nets on the lower layers, or to take off a pad whose net
comes out heavy after the round, before the ECO balance can serve.

Clock trunk and hub wires
=========================

The ECO rounds route the trunk and hub nets again in every round, as
flow-4 to flow-8 did (``27e40d8``). Three ways of holding them were tried:

- FIXED wires and dont_touch (flow-4): the router moves them anyway.
- Special wires in a scratch session read from DEF (flow-9): the clock
  wires stayed exact, with 7 to 26 router violations left.
- Special wires in the database, with pin access in a session of its own
  and up to three passes that free the nets in each pass's violations
  (``db28e3e``, since taken out): the clock wires stayed exact, but on 600
  changed nets of flow-9's routed database the passes left 135, then 42 to
  56 met1 violations at terminals beside held nets after more than 30
  minutes, and the run was stopped.

A probe on flow-9's routed database settled where the change comes from.
The incremental global route changed no net's guides, held or not, with
nothing changed, with one net's wire destroyed and after detailed routing.
With only three nets' wires destroyed, the detailed router's first pass
found 2,443 violations, and 71 of 138 held nets and 40 other nets came out
changed. So the router rips up the nets in its search and repair, and the
hub nets are among them whatever is done to their guides. With the nets
routed again in each round, flow-10's first two rounds left no net open
(flow-9's first round had left 55).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 65 s
     - the same netlist as flow-9
   * - floorplan to detailed placement
     - 7 min
     - the same placement as flow-9 (checksum above)
   * - clock tree
     - 206 s
     - setup +1.007 ns, hold +0.079 ns at ff; first grant 1.878 ns
   * - balance
     - 736 s
     - overflow 0; setup -0.150 ns before repair; 1,218 pads added, 66
       taken off
   * - global route
     - 2,469 s
     - overflow 0; setup +0.061 ns, hold +0.044 ns at ff; first grant
       0.718 ns
   * - route
     - 2,907 s
     - 0 markers; 79 nets over the antenna ratio, 4 of them hub nets,
       then 10 after the antenna pass; setup +0.076 ns, hold -0.054 ns at
       ff on the global-route estimate
   * - ECO
     - 5,139 s, five rounds
     - 0 markers, 0 open nets, 0 antenna, slew or capacitance misses after
       the fifth round; setup +0.426 ns, hold +0.080 ns at ff on its
       extraction; first grant 1.582 ns at worst

.. list-table:: ECO rounds (each on its own extraction at the end of the round)
   :header-rows: 1

   * - Round
     - Cells added, resized or moved
     - Removed
     - Nets routed again
     - Left
   * - 1
     - 597 (204 pads and repairs)
     - 478 (pads)
     - 1,704
     - 13 antenna, 179 slew, 12 capacitance, hold -0.109 ns
   * - 2
     - 228
     - 0
     - 284
     - 7 antenna, 163 slew, 9 capacitance
   * - 3
     - 64
     - 504 (diodes on SRAM inputs)
     - 182
     - 8 antenna, 7 slew
   * - 4
     - 36
     - 0
     - 106
     - 2 antenna, 2 slew
   * - 5
     - 10
     - 0
     - 79
     - nothing

Every round left 0 router markers and 0 open nets; flow-9's first round had
left 55 hub nets open.

The first three rounds met pins of unchanged reset-tree loads without an
access point (DRT-1231, on core_reset_tree_52 and _35 in the first round,
_35 again in the second, and once in the third) and ran again in a new
session, four times in all at about ten minutes each. A round now starts with the nets
that the round before it named (``c8bf096``, after this run's ECO).

Revision B's synthesis stopped in the first ``make -j 3 signoff``: the
flow's make took the job server and ran two Yosys steps in one folder at
once, and the memory dump read a half-written file
(``json.decoder.JSONDecodeError``). The flow's make now runs one step at a
time (``cf979da``, ``659b309``), and make was started again once the ECO
stage had written its database.

Sign-off
========

The finish stage wrote the GDS after the ECO (208 s). Its router check
lists 38 markers (flow-8's finish listed 33 of the same kinds, and its
sign-off drc, on the kit's deck, passed); the GDS is judged by sign-off's
drc. The picture (runs/layout_final.png) is this run's final layout.

Sign-off of the base, from ``build/signoff/chip_eq``::

    OPEN  clocks       14 of 16 items passed, 587 s
            fail slew/func/tt_025C_1v80: 150.95 ps (at most 150), u_fht/g_carrier[1].g_buffer[0].entry[203]$_DFF_P_/CLK; 4 of 11270 pins over
    PASS  drc          3 of 3 items passed, 1760 s
    FAIL  record       11 of 16 items passed, 0 s
            fail cell_area_um2: 8.7124e+05, recorded as 8.3321e+05 (within 1.67e+04)
            fail power_mw: 161.82, recorded as 145.76 (within 2.92)
    SIGNOFF FAIL chip_eq (not signed off): 27 passed; failed: record; open: clocks; ...

Every other check passed, slack, electrical, antenna, lvs and drc among
them. The record check compares the run's main figures with flow-8's in
runs/signoff.csv; they moved with the new tree (5,587 pads against 3,575,
clock power 49.7 mW of 161.8 mW), and were renewed from this run
(``signoff run --record --only`` on structure, placement, power, routing,
constrained and exceptions). The clocks check is on signoff/pending: four
register clock pins of the transform's carrier 1, buffer 0 slew 150.95 ps
at tt, 0.95 ps over the limit (flow-8: 8 pins at 161.98 ps).

.. list-table:: Sign-off against flow-8
   :header-rows: 1

   * - Figure
     - flow-8
     - flow-10
   * - Setup slack at ss (func)
     - +0.151 ns
     - +0.403 ns
   * - Hold slack at ff (func and shift)
     - +0.062 ns
     - +0.080 ns
   * - Register clock pin slew at tt
     - 161.98 ps, 8 pins over
     - 150.95 ps, 4 pins over
   * - Clock skew (sign-off's figure)
     - 0.745 ns
     - 1.374 ns
   * - Insertion and skew at ss (tests/clock)
     - 3.829 and 0.766 ns
     - 4.603 and 1.440 ns
   * - Trunk, hub and tap nets changed (compare_wires)
     - 37 of 99
     - 72 of 138
   * - First grant, worst of four (finish stage)
     - 1.648 ns
     - 1.582 ns
   * - Power
     - 145.8 mW
     - 161.8 mW
   * - Cell area
     - 833,212 um2
     - 871,236 um2

.. list-table:: Worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Mode
     - Group
     - Startpoint
     - Endpoint
   * - +0.403
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/stored[2]$_DFF_PN0_``
   * - +0.604
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/stored[3]$_DFF_PN0_``
   * - +0.623
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/stored[1]$_DFF_PN0_``
   * - +0.633
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/m_axis_tlast$_DFFE_PN0P_``
   * - +0.648
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/m_axis_tuser[0]$_DFFE_PN0P_``

.. list-table:: Worst hold paths at ff_n40C_1v95
   :header-rows: 1

   * - Slack (ns)
     - Mode
     - Group
     - Startpoint
     - Endpoint
   * - +0.080
     - func
     - core_clk
     - ``u_fht/g_carrier[0].g_buffer[1].entry[339]$_DFF_P_``
     - ``u_fht/g_carrier[0].g_buffer[1].entry[313]$_DFF_P_``
   * - +0.080
     - shift
     - core_clk
     - ``u_fht/g_carrier[0].g_buffer[1].entry[339]$_DFF_P_``
     - ``u_fht/g_carrier[0].g_buffer[1].entry[313]$_DFF_P_``
   * - +0.080
     - func
     - core_clk
     - ``u_lane[1].u_mac/g_coef[0].stored_q[1]$_DFF_P_``
     - ``u_lane[1].u_mac/g_coef[10].stored_q[1]$_DFF_P_``
   * - +0.080
     - shift
     - core_clk
     - ``u_lane[1].u_mac/g_coef[0].stored_q[1]$_DFF_P_``
     - ``u_lane[1].u_mac/g_coef[10].stored_q[1]$_DFF_P_``
   * - +0.081
     - func
     - core_clk
     - ``u_fht/outer_line[131]$_DFF_P_``
     - ``u_fht/outer_line[145]$_DFF_P_``

The tables above are written by ``runs/worst_paths.py build/signoff/chip_eq``.

The worst setup paths start at the input ``m_axis_tready`` and are timed
against its port budget; no repair stage changed them in a way this record
traced. The worst hold paths are neighbours in the transform's and the
lanes' shift registers, mended by the ECO rounds' hold repair (the first
round left -0.109 ns at ff on its extraction, the second none). The
first-grant paths were brought back above 1.5 ns by the ECO rounds' sizing
under the scheduler reserve (0.716 ns at the route stage, 1.582 ns after
the ECO).

The hand-off views were written and read back in OpenSTA: setup +0.399 ns
at ss and hold +0.058 ns at ff in the functional mode, 4 ps and 22 ps below
sign-off's (the port-budget registers differ, as listed in the README).

Own checks on the final netlist and database (``make own_checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tests/clock (insertion at most 3.8 ns, skew at most 0.6 ns at ss)
     - fail: 4.603 ns and 1.440 ns (fast corner 1.643 and 0.446 ns)
   * - tests/clock/compare_wires.sh against the route stage
     - fail: 72 of 138 trunk, hub and tap nets changed, since the ECO rounds
       route them again
   * - tests/scan, shift through every chain
     - pass
   * - tests/xcheck, four-state simulation
     - pass
   * - grant traces of the synthesized and final netlists, four workloads
     - pass
   * - tests/floorplan
     - pass
   * - revision B's patch tests and traces
     - patch tests pass, and the grant traces of its synthesized and final netlists against revision B's model pass (the final netlist is written whether or not its nets are routed)

Revision B
==========

``make eco_proof`` proved the 73-cell edit on this run's final database
(no flop; three side gates removed, 19 nets cut), and ``make eco_layout``
placed it and sized one cell (setup +0.185 ns at ss on the base's
extraction with the new nets on estimates). Its sign-off run failed::

    FAIL  routing      5 of 6 items passed, 564 s
            fail opens: 70 of 106810 signal nets open: eco_b_net_old_11 (u_scheduler/_11343_/Y on li1 at 1580.260 738.655 um does not reach eco_b_patch_35/A), ...
    FAIL  slack        44 of 45 items passed, 258 s
            fail setup/func/ss_100C_1v60: -1.5183 ns (at least 0), u_scheduler/pend[1]$_DFF_PN0_/Q to u_scheduler/ahead[298]$_DFF_PN0_/D; 322 of 25694 endpoints miss
    FAIL  frozen       4 of 6 items passed, 336 s
            fail placement: 4 changes: u_scheduler._11193_ (removed), u_scheduler._11320_ (removed), u_scheduler._11619_ (removed), u_scheduler._15679_ (was 1827.12 786.08 MX, is 1826.66 786.08 MX)

The edit's 70 new nets were never routed. The edit is made in a session of
its own, and the layout script placed the new cells before it started the
incremental global route, which only routes nets that change in its own
session, so they had no guides and the detailed router left them alone.
Routing, lvs, parasitics, electrical and slack fail through them; antenna
fails on one net of the edit (661 against 400 on met3), clocks on the
base's 0.95 ps, and frozen on the three gates that the edit removes and one
that the legalizer moved, which the [frozen] table does not list. The
layout script now starts the incremental route ahead of the placement
(``0775885``). Run by hand on this run's edited database with that script
(not by make, and not signed off), it routed 56 of the 70 nets with 0
router markers and one antenna violation; 14 two-pin nets between
neighbouring new cells (for example ``eco_b_net_patch__044_``, from
eco_b_patch_4 to eco_b_patch_43) still had neither guide nor wire. Moving
every new cell by one site and back after the route started did not change
that, and was not kept. Whether the global router leaves a net inside one
of its cells without a guide in an incremental route has not been checked.

The hand-off views of revision B were written from the layout with open
nets (read back at -1.475 ns of setup), so they are not a delivery.
