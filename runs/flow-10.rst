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

The sign-off runs and the own checks had not ended when this record was
written.

