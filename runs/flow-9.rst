==========================================================
flow-9: a repeatable placement and a tree built for 0.2 ns
==========================================================

This run is ``make`` from an empty build folder in a fresh clone, brought
forward by ``git pull`` between its stages. Each time, make went on from
the first stage whose inputs had changed and reused the rest by their
checksums:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Stages run
   * - ``make route``
     - ``dd219d6``
     - synthesis to detailed placement (then stopped in the tree stage)
   * - ``make route``
     - ``ed090b7``
     - tree and global route (the tree's scripts had changed), then the
       route stage, which stopped after its detailed routing (below)
   * - ``make route``
     - ``758d5f4``
     - the route stage
   * - ``make -j 3 signoff``
     - ``449fd49``
     - the ECO stage to GDS, both sign-off runs, the own checks and the
       hand-off views (its starts at ``7a56a0d``, ``84fdf54`` and
       ``9607636`` stopped or were stopped in the ECO's first round,
       below)

Thread counts are the committed ones: 8 for the flow stages and 12 for
detailed routing and the ECO rounds.

Placement that repeats
======================

flow-8 and three CI runs placed one netlist with the scheduler's thinned
area at 1648.8, 1686.5, 1689.0 and 1693.8 µm. Two global placements of
flow-8's netlist here, at 8 threads and at 1 thread, matched each other and
flow-8 cell for cell, so the thread count was not the cause. The same
stages run under ``env -i``, as CI runs them, placed the area at 1693.0 µm.
The first placement that differed was the floorplan's: the bank read
address registers are placed in the order of ``lsort -unique`` over their
database handles, and a handle's text is its memory address, which moves
with the environment. The floorplans of flow-8 (first line) and of the run
under ``env -i`` (second line) differ in 72 such registers::

    I u_scheduler/bank_addr1\[0\]$_DFFE_PN0P_ sky130_fd_sc_hd__dfrtp_1 954500 293760 R0 FIRM
    I u_scheduler/bank_addr1\[0\]$_DFFE_PN0P_ sky130_fd_sc_hd__dfrtp_1 968300 296480 MX FIRM

The registers and the scan flops (``scan_stitch.tcl`` sorted them the same
way) are now sorted by name (``3c2408b``). With that, a run under ``env -i``
and one in a normal shell placed the scheduler's area at the same
1697.1 µm.

The check then still missed: the scheduler's middle cell lay at 1654.2 µm,
43 µm west of the area. The partial blockage pushes scheduler cells out of
the area, and the middle moved 267 µm west of where the area had been
centred. Global placement now centres the area again on the middle it left
and places again until the middle lies in the inner half of the area
(``fcf41d1``); the second pass left it 21 µm from the centre.

.. list-table:: Placed cells of one netlist at ``dd219d6`` (``make place_checksum``)
   :header-rows: 1

   * - Run
     - Environment
     - Checksum of 141,046 placed cells
   * - flow-9
     - shell
     - ``7bb9bf2d30f24968123d70876c1010a3827173f97bcfd7aae6cd4edb62a483d7``
   * - repeat
     - ``env -i``, as CI, at lower priority
     - ``7bb9bf2d30f24968123d70876c1010a3827173f97bcfd7aae6cd4edb62a483d7``

The floorplan check passes on the repeat (the middle at 1632.4 µm, inside
an area from 1430.0 µm, at 26% density). The checksum script was seen to
fail on a database that does not exist.

Clock tree
==========

The tree is built to 0.2 ns of slew at the slow corner, which keeps register
clock pins near 125 ps at the typical corner (doc/plan.rst, Clock tree).
The trunk now has four clkinv_16 stages to the hub, the last one four
inverters side by side, and each tap has a hub buffer of its own; leaves are
clkbuf_16, gate clones are held to 0.03 pF, and a tap above 0.25 pF shares
its nodes with further taps on its hub net.

A relay buffer midway from the hub to each tap was tried on flow-8's
placement at the tree stage: it kept every hub net under 0.2 ns at the slow
corner, but the 98th percentile of the leaves rose from 3.41 to 3.62 ns and
the latest to 4.05 ns. Without it the hub nets to the farthest taps slew up
to 0.50 ns on the placement estimate (43 of 66 hub pins over 0.2 ns), and
the percentile stays at flow-8's. The first tree of this run left the read
address registers' taps at 0.45 pF (0.56 ns) and the latest leaves at
3.823 ns; sharing heavy taps moved them to 3.674 ns.

.. list-table:: Tree stage at the slow corner, placement estimate
   :header-rows: 1

   * - Figure
     - flow-8
     - flow-9
   * - Gate clones
     - 1,761
     - 2,403
   * - Tree buffers
     - 607
     - 746 and 2 shared taps
   * - Pad buffers
     - 3,575
     - 4,701
   * - Leaves, earliest to latest
     - 3.140 to 3.631 ns
     - 3.172 to 3.671 ns
   * - Trunk's last net slew
     - 0.79 ns
     - 0.27 ns
   * - Register clock pins at tt (tree stage report)
     - not reported
     - 0.126 ns at worst

The tree stage's report was seen to fail on the placed database before the
tree (the register clock pins read up to 60 ns).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 100 s
     - the same netlist as flow-8
   * - floorplan to detailed placement
     - 14 min
     - die 2621.68 x 1966.26 µm as fixed; 44.69% at the first placement;
       7,032 of 12,117 scheduler cells in its area at 25%
   * - clock tree
     - 332 s
     - setup +1.007 ns, hold +0.079 ns at ff; first grant 1.878 ns
   * - global route
     - 1,939 s
     - overflow 0 (read from the router's table); before repair setup
       -0.150 ns, after it +0.120 ns and hold +0.050 ns at ff; first grant
       0.761 ns; 3,751 diodes on the global routes

The first route stage stopped after its detailed routing (1,923 s, 0
markers): seven hub nets were over the antenna ratio (clock_hub_9, 17, 23,
27, 28, 41 and 54, of 82 nets), and repair_antennas found no room for their
diodes with the decap in place::

    route: 82 nets over the antenna ratio, 7 of them trunk or hub nets (clock_hub_9, ...)
    [ERROR DPL-0036] Detailed placement failed.

The stage wrote no database, so its routing was lost. It now saves the
detailed routes first and takes the decap out for the diodes, as the ECO
rounds do (``758d5f4``), and ran again.

The second route stage repaired the 82 nets' antennas with 462 diodes and
routed them again, leaving 4 nets over the ratio (none of them a trunk or
hub net) and 0 markers, in 2,819 s for both passes. Its diodes were placed
without the tie cells' padding, which the ECO's first round refused
(``[ERROR DPL-0033]``, two tie cells in banks 0 and 5); the rounds now
legalize with the padding before they add diodes (``84fdf54``). The next
start's first round then stopped in its detailed routing on a pin of an
unchanged register beside new cells::

    [ERROR DRT-1231] Pin u_scheduler/ahead\[443\]$_DFF_PN0_/RESET_B does not have access point

At ``9607636`` the round destroyed that net's wire and ran the router again
in the same session. It met a second such pin (u_descrambler/x_state[70])
and, on its third start, left 4,332 shorts that 24 passes did not reduce,
so the run was stopped. A round that meets such a pin now names its net and
fails, and the ECO stage runs the round again in a new session from the
same input with that net's wire destroyed too, at most five times
(``449fd49``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - detailed route
     - 2,819 s (12 threads)
     - 0 markers; 82 nets over the antenna ratio after the first routing,
       4 after the repair; setup +0.120 ns, hold +0.029 ns at ff on the
       global-route estimate

Clock tree on the routed design
===============================

tests/clock on the route stage's database (its own extraction at ss and
ff) reads 3.671 ns of insertion, under the 3.8 ns limit, but 0.684 ns of
skew, over the 0.6 ns limit (flow-8's routed database read 3.516 and
0.462 ns)::

    clock: corner  insertion   earliest       skew   (ns)
    clock: slow        3.671      2.987      0.684
    clock: fast        1.367      1.140      0.227

The latest sinks are seven buffer entries of the transform (u_fht, carrier 1
buffer 1 at 3.671 ns, carrier 0 buffer 0 at 3.605 ns), behind gate clones
that the tree stage padded with three clkbuf_2 stages (0.87 ns) to reach
its target on placement parasitics. Routed, their tap and middle buffers
came out 0.2 ns later than that estimate, while the earliest, packer
entries behind tap 42's shared tap with no pad, came out 0.2 ns earlier
(2.987 ns). The pads are set on placement parasitics, which are off by
±0.2 ns per branch once routed. The fix that this points to is to set the
pads again on the global routes, in the global-route stage, before the
trunk and hub wires are fixed by detailed routing; it is not in this run.

ECO stage
=========

The first round ran three times, the first two stopping on a pin without
an access point (core_reset_tree_52, then core_reset_tree_19, whose wires
the next session destroyed). Its third session routed with 0 markers, but
left 55 nets open, every one of them a hub net or the trunk's net to the
hub::

    eco: round 1, 0 router violations
    eco: round 1, 14 antenna violations, 55 open nets (clock_hub_10, clock_hub_11, ..., clock_trunk_2),
        64 slew and 6 capacitance violations, setup 0.000 ns, hold -0.084 ns

The round destroyed none of their wires. tests/clock/compare_wires.sh
between the route stage's database and the round's finds 71 of 138 held
nets changed, every hub net among them with most of its wire gone (for
example clock_hub_62, 155 of 175 items gone and 165 new), and the four
last-stage trunk nets barely touched (5 to 17 items). So the detailed
router, run incrementally, rips up the nets that carry the trunk's
non-default rule and does not finish them, as flow-4's rounds had shown
(which is why flow-4 to flow-8 routed them again in every round). The
next round routes the open nets again, so the hub wires of this run will
not be the route stage's.

The second round (two sessions, the first stopping on the same
u_descrambler/x_state[70] pin) routed the 55 open nets again and left 6
other hub nets open::

    eco: round 2, 363 cells added, resized or moved, 0 removed, 653 nets to route again
    eco: round 2, 0 router violations
    eco: round 2, 3 antenna violations, 6 open nets (clock_hub_18, clock_hub_37, clock_hub_38, clock_hub_44,
        clock_hub_5, clock_trunk_1), 50 slew and 4 capacitance violations, setup 0.000 ns, hold -0.030 ns

The third round, the first closing round, stopped in its detailed routing
on two hub nets that the router could not connect, which ended the ECO
stage after 3,631 s and the run with it::

    eco: round 3, 169 cells added, resized or moved, 371 removed, 329 nets to route again
    Error: clock_hub_12 2 pin not visited #guides = 49
    Error: clock_hub_32 2 pin not visited #guides = 41
    [ERROR DRT-0206] checkConnectivity error.

flow-9 therefore reached neither the finish stage nor a sign-off run. Its
build folder is kept. The hub nets are the cause in every stop of this
stage: the incremental router rips up the nets that carry the trunk's
non-default rule, leaves them open, and here could not route two of them
again.

A probe on a copy of the route stage's database took the non-default rule
off its 74 nets, destroyed the wires of 40 transform nets and of the two
reset-tree nets with the unreachable pins, and ran the incremental global
route and detailed routing (12 passes, 0 markers). tests/clock/compare_wires.sh
still found 72 of 138 held nets changed, every hub net among them, so the
rule is not what makes the router take them up. Whether the incremental
global route gives these nets new guides, which the detailed router then
follows, has not been checked. The same probe without the two reset-tree
nets stopped on u_scheduler/ahead[443]/RESET_B (DRT-1231), so that pin has
no access point in the route stage's database itself, with no ECO cell
beside it.
