=========================================================
flow-15: both revisions laid out again on the mended RTL
=========================================================

This run is ``make -j 3 signoff`` in a fresh clone under the build cache,
with 8 threads for every layout stage. It started at ``1d8bf58``, the
commit of the four RTL mends (resets that take effect at clock edges, a
register port that answers every handshake, a write strobe that changes only
at core edges, and markers and gaps that no longer act across a second drop
or one lap late). It stopped twice in its first hour, and each time the
clone was brought forward by ``git pull`` and make was started again in the
same build folder, which redid only the stages whose inputs had changed.

Scan stitch
===========

The scan stitch stage stopped at once::

   Error: scan_stitch.tcl, 58 scan_stitch: no second stage beside u_core_reset_sync/stage_first$_DFF_PN0_

reset_sync's second stage no longer has an asynchronous clear, so Yosys
names it ``stage_second$_DFF_P_`` beside ``stage_first$_DFF_PN0_``, and
the stage's name map no longer found the pair. ``a4e1c5f`` pairs the
stages by their common prefix. The stage then kept every synchronizer's
two stages together in one chain (chain 7, the lite chain, begins at
``u_regs/u_lite_reset_sync/stage_first``).

Lite clock tree
===============

The clock tree stage's own check then stopped the run::

   clock_slew: 11291 register clock pins at the typical corner (estimated), worst 0.153 ns, 9 over 0.150 ns
   clock_slew:   0.153 ns u_regs/s_axil_rdata[7]$_DFFE_PP_/CLK

The lite tree is left to the tree builder, and with the write path's one new
flop (91 sinks) the builder filled its leaves so that
``u_regs/s_axil_rdata[7]``, at y = 65 um, went to the leaf
``clknet_3_5_0_s_axil_aclk`` whose buffer stands at y = 468 um among the
write address registers. Two runs of the stage with the builder's sink
clustering at 10 sinks and 30 um, and at 8 sinks and 20 um, gave the same
leaf and the same 0.153 ns. ``flow/scripts/lite_leaves.tcl`` now moves a
register that stands over 150 um from its leaf buffer to the nearest leaf of
the same level. In this run it moved five::

   lite leaves: u_regs/s_axil_rdata\[7\]$_DFFE_PP_ from clknet_3_5_0_s_axil_aclk (404 um) to clknet_3_3_0_s_axil_aclk (69 um)
   lite leaves: 5 registers moved to a nearer leaf
   clock_slew: 11291 register clock pins at the typical corner (estimated), worst 0.105 ns, 0 over 0.150 ns

Scan chain 0
============

The project's scan shift simulation, run by hand on the balance stage's
database while the global route went on, lost chain 0::

   FAIL chain 0 shifts the pattern out after no cycles, 1600 flops traced (1612 unknown samples)
   chains: 8 passed, 1 failed

The stage's chain report put ``u_regs/u_apply_reset_sync/stage_first`` on
chain 0 and ``u_regs/write_reset_n`` on chain 7. write_reset_n, the new
flop that delays the handshake reset for the write path, drove that first
stage's asynchronous clear, so in shift the data passing through it cleared
the synchronizer. In test mode every other synchronizer takes the reset pins
directly. ``1d1df99`` gives the write gate the handshake reset in test mode,
which then follows the pins; the bench (16 of 16) and ``make resets`` pass
on it. The run was stopped in its global route, by process group, and make
was started again at ``1d1df99`` in the same build folder, which redid every
stage from synthesis. On the new scan stitch database the shift simulation
passes on all eight chains (40 passed, 0 failed) and the four-state
simulation passes (50 passed, 0 failed).

The stopped run's figures, kept for comparison: the clock tree stage gave
setup +0.421 ns at ss and hold +0.085 ns at ff on placement parasitics, and
the balance stage took 2,744 s (flow-13: 924 s), since its first global
route needed over a hundred of the router's extra iterations, with the
non-default rule of the clock hub nets dropped, before its overflow reached
0; it added 3,210 pads in its first round (flow-13: 1,218).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - about 6 min
     - 11,184 scan flops on core_clk and 91 on lite_clk
   * - clock tree
     - 305 s
     - six lite registers moved to nearer leaves, worst register clock pin
       0.122 ns at tt (estimated); setup +0.075 ns at ss, hold -0.231 ns
       at ff on placement parasitics, on one endpoint
       (``u_regs/toggle_seen``, which the repair left over its margin);
       first grant 1.954, 2.059, 1.945 and 1.625 ns
   * - balance
     - 1,170 s
     - overflow 0; leaves 3.178 to 3.582 ns on the global routes after two
       rounds, 3,089 and 612 pads added, 24 taken off
   * - global route
     - 2,313 s
     - overflow 0; setup -0.349 ns (TNS -11.6 ns) and hold -0.463 ns at
       ss, -0.312 ns at ff, on the stage's own timing with test_mode free;
       first grant 0.526, 0.961, 0.678 and 0.390 ns (flow-10: setup
       +0.061 ns, hold +0.044 ns, first grant 0.718 ns)
   * - route
     - 3,534 s
     - 0 router violations; 84 nets over the antenna ratio (one hub net),
       then 10 left to the ECO stage; setup -0.357 ns at ss, hold
       -0.463 ns at ss and -0.312 ns at ff on the global-route estimate,
       with test_mode free; first grant 0.396 ns at worst (flow-10: 0
       markers, 10 antenna nets left, setup +0.076 ns, hold -0.054 ns)
   * - ECO
     - 4,961 s, five rounds
     - 0 router violations, 0 antenna violations and 0 open nets after
       the fifth round, 2 slew misses left (below); setup -0.043 ns at ss
       on one shift-only path, hold +0.081 ns at ff, on its extraction
       with test_mode free; first grant 1.576, 2.156, 1.786 and 1.714 ns
   * - clock_fix
     - 834 s
     - 6 detoured pad nets and ``clock_hub_1`` (below) routed again;
       worst register clock pin 0.122 ns at tt; 0 router violations;
       3.559 ns insertion and 0.349 ns skew at ss (tests/clock)
   * - slew_fix
     - 928 s
     - 2 buffers added (below); 0 router violations; no slew or
       capacitance miss left

Global route
============

The global route stage's worst setup paths are not functional. The stage
times with scan_en and test_mode free, and with test_mode at 1 every
reset synchronizer passes its input straight through. The paths run from
rst_n (under its one-period bound) or from ``u_core_reset_sync/stage_second``
through the bypass of the core, handshake and write-gate synchronizers to
the write strobe, and from there through cfg_delay_next and the sample
writer's new check of stored markers and gaps::

   Startpoint: u_core_reset_sync/stage_second$_DFF_P_
   Endpoint: u_writer/g_carrier[2].gap_chip_end[6]$_DFFE_PP_
                                        -0.349   slack (VIOLATED)

Such a path exists only in shift, where the reset pins are held and the
clock period is 50 ns, and sign-off times it in mode shift. The ECO rounds
repair setup with test_mode at 0, as sign-off's functional mode holds it,
so they do not chase these paths. The hold misses at ff are shift paths
between coefficient registers and a removal check on the writer's drop
counters, which are left to the ECO rounds' hold repair (flow-10 went
from -0.054 ns after its route to +0.080 ns after its ECO). The first-grant
reserve, 0.390 ns at worst, is a functional figure and is lower than
flow-10's 0.718 ns at this stage; the ECO rounds size for it, and whether
they reach 1.5 ns here is not known yet.
The route stage was started on this database.

Machine stop and ECO
====================

The session that ran the ECO stage ended in its first round, and every run
with it. The build folder survived, and make was started again in it at
01:24 the next day; it redid the ECO stage from its start, on the route
stage's database, and its first round gave the same figures as before the
stop. The rounds, each on its own extraction at its end:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added, resized or moved
     - Removed
     - Nets routed again
     - Left
   * - 1
     - 686 (the balance took 1,345 pads off and added 172)
     - 1,197
     - 2,765 (overflow 47 after the incremental route)
     - 12 antenna, 113 slew, 10 capacitance; setup -0.170 ns, hold
       -0.171 ns
   * - 2
     - 227
     - 0
     - 422 (overflow 7)
     - 1 antenna, 58 slew, 8 capacitance
   * - 3
     - 58 (22 SRAM inputs and 21 SRAM outputs buffered at their pins)
     - 452 (diodes on 11 SRAM input nets)
     - 248
     - 6 antenna, 3 slew
   * - 4
     - 18
     - 0
     - 163
     - 2 slew
   * - 5
     - 2
     - 0
     - 146
     - 2 slew

The two slew misses are bank 4's and bank 7's ``addr0[2]``, 1.98 and
1.69 ns at ss against the constraints' 1.5 ns, on one net that a buf_12 at
1272, 1427 um drove 820 um west and 800 um east. The rounds' split puts one
buffer halfway between the driver and the middle of the loads with a miss,
and with a load on each side that middle is the driver itself: each of
rounds 3 to 5 put one more buffer beside the driver, which drove both
long routes again. The new slew_fix stage (``7d2d2ed``), between clock_fix
and finish, gives each load with a miss a buffer of its own halfway from
its driver and routes the changed nets again::

   slew_fix: load_split4298, a buffer at 861.4 1562.5 um for u_bank_4/u_sram/addr0[2], 1092.9 um from its driver
   slew_fix: load_split4298, a buffer at 1671.4 1562.5 um for u_bank_7/u_sram/addr0[2], 1071.1 um from its driver
   slew_fix: no slew or capacitance miss left

Run with ``SLEW_FIX_REPAIR=0`` on the ECO's database, the stage stops on
the two misses (``Error: ... 2 pins with a slew or capacitance miss, and no
repair was asked for``).

The ECO's worst setup path, -0.043 ns, runs from
``u_core_reset_sync/stage_second`` through the test-mode bypass of the
core, handshake and write-gate synchronizers to
``u_writer/g_carrier[2].gap_chip_end[5]``; it exists only in shift, as at
global route.

Clock hub detour
================

tests/clock on the first clock_fix database read 4.059 ns of insertion and
0.849 ns of skew at ss, against 3.8 and 0.6 ns. The latest registers all
lay behind ``clock_hub_1``, whose net carried 0.648 pF of wire (the hub
beside it, to a tap at the same place, 0.298 pF): its guides ran from 7 to
1552 um in x and 566 to 1911 um in y, round by the north-west, for a hub at
1308, 948 um and three taps at about 620, 590 um. Its taps' input slewed to
0.99 ns at ss and each tap took 1.06 to 1.15 ns. The route stage's
database had the same net (0.649 pF on the ECO's first extraction), so the
detour came from the global route, and each stage that routes the hub nets
again after an incremental global route kept it.

``97ae41a`` gave every trunk and hub net whose guides reach over 30 um
beyond its pins' box guides over that whole box; 19 hub nets qualified, and
clock_fix's detailed router stopped in its guide tiles step
(``vector<bool>::_M_fill_insert``). ``db68f21`` replaced the box by an
L-shaped corridor, three global-route cells wide on met3 along the
driver's row and on met4 along each load's column, with a stack on met1 to
met4 at each pin, for nets that detour by over 300 um; only
``clock_hub_1`` (962 um) did. clock_fix then routed with 0 violations, and
tests/clock read 3.559 ns of insertion and 0.349 ns of skew at ss on its
database (1.365 and 0.150 ns at ff). The same step runs after the
incremental global route of slew_fix and of revision B's first layout
session; slew_fix found no net over 300 um.

Finish and sign-off
===================

The finish stage took 249 s: setup -0.044 ns at ss (the same shift-only
path), hold +0.081 ns at ff, first grant 1.577 ns at worst on its
extraction, 0 antenna violations; ``drt::check_drc`` listed 117 metal
spacing shapes on hub nets (113 spacing, 4 NS metal), as it lists some on
every run (flow-7: 45), and sign-off's drc with the kit's deck found none.

make's sign-off of the base (``signoff run signoff/chip_eq.toml -j 8 --out
build/signoff/chip_eq``) passed 29 checks and failed one::

   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 5736, recorded as 5674 (within 0.02)
   SIGNOFF FAIL chip_eq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv held flow-13's figures, of the RTL before the mends. The
same command with ``--record`` and its own ``--out``, on the same layout,
04:47 to 05:25::

   PASS  crossings    4 of 4 items passed, 161 s
   PASS  electrical   19 of 19 items passed, 358 s
   PASS  slack        45 of 45 items passed, 362 s
   PASS  clocks       16 of 16 items passed, 634 s
   PASS  lvs          10 of 10 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 2255 s
   SIGNOFF PASS chip_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.245 ns at ss (func,
``u_accumulator/g_slot[1].carrier[0]`` to ``g_slot[1].stored_q[11]``),
hold +0.077 ns at ff (a scan-data path between two coefficient registers),
clock pin slew 122.4 ps at tt, port skew 0.183 ns, IR drop 0.039%
(0.707 mV), 162.7 mW on the workload at tt, 96,583 synthesized cells,
879,790 um2 of cell area, 0 drc violations.

The base's own checks, run by hand with the commands of ``make
own_checks`` while revision B's layout went on:

.. code-block:: text

   PASS tests/clock/check_clock_tree.sh --db build/flow/11_final.odb
   FAIL tests/clock/compare_wires.sh build/flow/10_route.odb build/flow/11_final.odb
        wires: 139 held nets compared (10973 wire items), 73 changed
   PASS tests/scan/run.sh build/flow/11_final.odb
   PASS tests/xcheck/run.sh build/flow/11_final.odb
   PASS tests/trace/run.sh --jobs 4 netlist build/flow/1_synth.v
   PASS tests/trace/run.sh --jobs 4 netlist build/flow/11_final.v
   PASS tests/floorplan/check_floorplan.sh

On the final database the clock check read 3.558 ns of insertion and
0.349 ns of skew at ss, and ``tests/floorplan/check_floorplan.sh
build/flow/11_final.odb`` passed with 56% cell density within 100 um of the
scheduler. The hand-off views (``make handoff``, run by the make) read back
at setup +0.581 ns and hold +0.055 ns in the functional mode.

Revision B's layout
===================

First try
---------

Session 0 started at 04:05 on this base: 72 edit cells, 98 cells added in
all, 3 base cells sized in place, +0.270 ns at ss on placement estimates
(flow-14: 73, 89, 3 and +0.278 ns), no trunk or hub net over the corridor
limit after its incremental global route, which warned of congestion
(GRT-0115). Its detailed route then did not converge: 3,470 violations
after the 0th iteration, 1,318 after the 1st, 156 after the 10th, 94 after
the 20th, 28 at the 25th and 9 from the 33rd, and 8 (met1: 4 shorts and 3
spacing, met2: 1 spacing) at the 43rd to the 45th, with the stubborn-tiles
iterations taking up to 23 minutes each. flow-14's session 0, on flow-13's
base, ended with 0 router violations. make was stopped by process group at
06:17, in the 46th iteration, 2 hours 12 minutes into the session.

Where the violations lay
------------------------

A copy of the session, run by hand in this session with the same inputs and
8 threads, differed from the script only in writing its database before the
detailed route and a violation report after every iteration
(``-drc_report_iter_step 1``). It gave the same counts (3,470, 1,318, ...)
and was stopped in its 12th iteration. All 156 violations left after the
11th lay within 40 by 30 um, at x 1,490 to 1,530 um and y 690 to 720 um, in
the scheduler; the nets named were the edit's (``eco_b_net_patch_*``) and
the scheduler's. The reports of the later iterations, where 8 or 9 were
left, were not reached. In the written database an 80
by 70 um box around that place held 475 cells at 70% cell density, 62 of
them the edit's, with 1,566 signal pins. The edit's cells had been legalized
each into the free sites nearest its place, beside each other.

Second try
----------

``4af3595`` and ``d15382c`` place the cells that session 0 adds with two free sites on
each side (base cells keep their places and get none). Session 0 then
placed the same 72 edit cells with at most 45.1 um of displacement, read
+0.180 ns at ss on placement estimates after its repair (4 base cells sized
in place), and its detailed route ended with 0 violations after 8
iterations (3,029, 620, 612, 138, 65, 17, 9, 9, 0), in about 12 minutes.
Its routes left 3 nets over the antenna ratio (met1 side area, at
``u_scheduler/_21067_/B``, ``eco_b_patch_17/C`` and ``eco_b_patch_47/B``).

The antenna session then stopped in repair_antennas with a segmentation
fault::

   [INFO GRT-0012] Found 13 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

the fault that the base's ECO met on flow-5. ``2c5877b`` and ``0a5ce19``
give the antenna session the closing rounds' way: it reads its antenna
report with the ECO rounds' reader, puts a diode_2 beside each input over the
ratio, legalizes the diodes with every other cell locked and extends the
diode nets' guides to the diodes' pins. On the same routes it put 3 diodes,
routed 74 nets again (71 trunk and hub nets) with 0 router and 0 antenna
violations.

The first sizing session read setup -9.022 ns at ss on the extraction,
with 100 pins over the slew or capacitance limit (flow-14: -2.727 ns and
38): ``eco_b_patch_36``, an a31oi_1, drove 0.19 pF over loads 193 um apart
(``clone4323`` at x = 1,355 um, a clone of session 0's repair, to
``eco_b_patch_66`` at 1,524 um) and slewed 6.79 ns. Its rounds read -2.928
and -0.173 ns, the second stopped by RSZ-3006; then a repair buffer,
``rebuffer4351``, with its two free sites on each side, found no place at
the default reach or at 300 um (DPL-0036), and the session stopped.
``5022ddb`` keeps the padding to session 0, since flow-14's sizing sessions
placed their buffers without it (one at 300 um).

Third try
---------

``67d0544`` takes out again a buffer that the layout added and that finds
no place within 300 um, and joins its loads to its input net. make
(``make eco_layout`` at ``67d0544``) then ran session 0 and the antenna
session as in the second try, and the first sizing session took
``rebuffer4351`` out (13 loads joined to ``net4345``), added 28 cells,
resized 173 and routed 485 nets again with 0 router violations. Antenna
sessions 2 and 3 put 2 diodes each. The second sizing session stopped with
a segmentation fault and ran again with the incremental global route, as
make's rule provides. The fourth sizing session ended at -0.078 ns at ss
on placement estimates with 7 pins over the slew or capacitance limit,
and the fifth read, on the extraction of its routes, setup -0.277 ns at
ss, hold +0.080 ns at ff and 7 pins over the limit, and ended the layout
with those figures, as the script does after four repairs. The layout
wrote its final views at about 14:25.

Revision B's RTL checks (``eco/revision_b/run.sh``) passed 8 of 8 at
``67d0544``.

Revision B's sign-off on the layout
-----------------------------------

``signoff run signoff/chip_eq_b.toml -j 8 --out build/signoff/chip_eq_b_x``
ran in the same clone at ``67d0544`` on the layout's final database (45
minutes): SIGNOFF FAIL, 27 passed, failed frozen, slack, electrical and
record. drc, lvs, antenna, equiv, gatesim, clocks, crossings, routing, ir
and power passed.

* slack: setup -0.279 ns at ss (func), ``u_scheduler/pend[4]`` to
  ``u_scheduler/bank_addr1[62]``; 34 of 25,689 endpoints miss, by 3.079 ns
  in all. Hold +0.076 ns.
* electrical: 5 pins over the slew limit and 2 over the capacitance limit
  at ss, in both modes; the worst, ``eco_b_patch_36/Y`` (an a31oi_4),
  2.016 ns against 1.494 ns and 183.7 fF against 131.8 fF;
  ``eco_b_patch_26/Y`` 158.8 fF.
* frozen: four base cells that the layout had sized were also moved:
  ``u_scheduler/_11175_``, ``_11739_`` and ``_11956_`` by 1.4 to 2.8 um,
  ``u_scheduler/max_cap404`` by 12 um. The sessions' own test counts a base
  cell as moved only where its master is unchanged, so none stopped. The
  except list still named the three gates that an older edit removed;
  the present edit removes ``u_scheduler/_11259_`` and ``_11579_``
  (``edit.rpt``).
* record: setup and the excepted endpoints differ from flow-14's recorded
  figures.

Its own checks on the same database (the commands of ``make own_checks``
for revision B, run by hand): clock tree, scan, four-state simulation,
floorplan (the scheduler's reserve holds) and both grant-trace
comparisons pass; the clock wire comparison fails (73 of 139 held nets
changed), as on the base.

The edit's nets run far beyond their pins. In the layout's DEF,
``eco_b_net_patch__023_`` (driven by ``eco_b_patch_36``) has 879 um of
wire for a 75 um half-perimeter of its cells' origins, and its guides
reach 170 um beyond its pins' box; ``eco_b_net_old_18``, on the worst
path, has 653 um for 55 um; 72 nets of the edit have over 1.5 times their
half-perimeter plus 50 um. Counting nets with over 100 um of wire and
over three times their half-perimeter plus 20 um, the base's final DEF has
31 (long buffered nets of the crossbar, packer, lanes and scheduler) and
revision B's 54, 16 of them the edit's ``eco_b_`` nets. The guides come from session 0's incremental global route, which
ended with congestion (``-allow_congestion``) and sent the nets round the
scheduler's crowded area; every later session routes them again within
those guides, and the sizing sessions sized against the long wires.

A probe on the layout's final database gave 64 of those nets guides over
their pins' box alone (met1 to met4) and routed them and the trunk and
hub nets again in detail on 4 threads: the router held 2,455 violations
after its first pass and 769 after its eighth, and was stopped.

Revision B's closing stage
--------------------------

Two more probes on the layout's final database routed the same nets
again within their pins' box widened by 35 um and by 100 um: the router
held 2,694 and 2,699 violations after its first pass. The first version
of ``make eco_close`` (``2f94804``) did that at 35 um after putting the
four moved base cells back (each fitted its base place with its new
master) and held 722 violations after its sixth pass; it was stopped.
The stage was then written to keep every route's course and repair the
drivers on the extraction instead (eco/revision_b/README.rst, section
The closing stage). Its versions, each run in the clone at the commit
named:

* ``3636daf``: buffers put with ``insert_buffer``, which left the loads
  of ``u_scheduler/_01597_`` on its new net; the stage stopped.
* ``015c94c`` (the buffer put in by hand): every change kept; buffers
  put after buffers took setup on the moved-driver extraction from
  -0.107 ns (round 2) to -1.071 ns (round 6); stopped.
* A copy that read only the changed nets' values after each change read
  +3.012 ns: read_spef replaces every net's values, so the others had no
  wire. Stopped.
* ``9c6eb8f`` (make eco_close): in two rounds, 9 buffers and one larger
  drive took setup at ss on the moved-driver extraction from -0.277 ns
  (total -3.120 ns) to +0.006 ns with no pin over the limits; round 3
  kept nothing, since a change was kept only for a better total. 85 nets
  were routed again: the router held 44 violations after its fifth pass
  and 39 after its two guides-tiles passes, which took about 75 minutes on
  one busy thread (24 GB); its stubborn-tiles pass then left 0 violations
  and 1 net over the antenna ratio;
  one diode and a second route (0 violations, 0 antenna violations)
  followed. On its own extraction: setup -0.027 ns at ss, hold +0.079 ns
  at ff, 0 pins over the slew or capacitance limit. ``signoff run
  signoff/chip_eq_b.toml --only lock,design,frozen`` on it (out
  ``chip_eq_b_frozen1``) passed frozen, 6 of 6: no base cell moved, the
  two removed gates excepted.
* ``f7ccae8``, run by hand beside it with ``ECO_CLOSE_WORK``: 4 larger
  drives and 9 buffers, +0.071 ns after nine rounds, 93 nets to route
  again; its detailed route was killed by the kernel for want of memory
  (two detailed routes of about 24 GB each on the 47 GB machine). Started
  again alone, it was stopped at the end of its repair, so that the
  route of ``9c6eb8f`` could finish.

``e2d649f`` makes the stage two passes, the first with the rules of
``9c6eb8f`` and the second with those of ``f7ccae8``, on the first's
output. The second pass ran by hand on the first's final database
(``ECO_CLOSE_PASS=2``, ``ECO_LAYOUT`` and ``ECO_CLOSE_WORK`` set; the
script equal to ``e2d649f``'s): round 1 sized ``u_scheduler/_20252_`` up
(inv_2) and put ``eco_b_close2_buffer_0`` beside ``u_scheduler/_19858_``,
which took setup on the moved-driver extraction from -0.027 ns to
+0.026 ns; round 6 sized ``rebuffer4324`` up (buf_8, +0.029 ns) and
round 8 ``eco_b_close_buffer_2`` (buf_16, +0.133 ns); 7 changes were
undone. It ended after round 9, at +0.133 ns with no pin over the limits,
and routed 21 nets again.
Its route left 0 violations and 0 nets over the antenna ratio. On its own
extraction: setup +0.089 ns at ss, hold +0.079 ns at ff, and 9 pins over
the slew or capacitance limit (up to 1.56 ns against 1.48 ns, and 50 fF
against 40 fF), on the nets of ``eco_b_patch_19`` and ``eco_b_patch_29``,
nets that the second pass had not changed; why they slewed more was not looked into.
``2338053`` adds a third pass with the second's rules, run by hand on the
second's final database in the same way: round 1 sized ``eco_b_patch_29``
(nor2_2) and ``eco_b_patch_19`` (o2111ai_2), which took every pin off the
limits at +0.089 ns, and 18 nets were routed again.

The three passes' folders were renamed to make's names (``closed_1``,
``closed_2``, ``closed``). On the third pass's own extraction: setup
+0.041 ns at ss, hold +0.079 ns at ff, 0 pins over the slew or
capacitance limit; its route left 0 router and 0 antenna violations.

Revision B's sign-off after the closing stage
---------------------------------------------

``signoff run signoff/chip_eq_b.toml -j 8 --record --out
build/signoff/chip_eq_b`` in the clone at ``2338053``: SIGNOFF FAIL, 29 passed, failed electrical alone; record not compared (``--record`` wrote the clone's runs/signoff.csv, which this repository does not take from a failed run). drc (2,625 s), lvs, antenna, equiv, gatesim, bench, mutants, clocks, crossings, routing, ir and power passed.

* electrical: ``u_bank_1/u_sram/dout1[29]`` carries 27.74 fF at ss
  against its 27.56 fF limit, in both modes. The closing stage counted no
  pin over the limits on its own extraction, from report_check_types'
  violators. Read from the net directly on the third pass's extraction
  (``sta::Net_capacitance`` at ss), the load is 27.74 fF too, so the
  report left the pin out, as it did for an SRAM output just over its
  limit on flow-7. Five more SRAM outputs read 23.9 to 24.7 fF.
* slack: setup +0.040 ns at ss, hold +0.076 ns at ff.
* frozen: 6 of 6; no base cell moved, the two removed gates excepted,
  217 cells added.

Revision B's own checks on the same database (the commands of ``make
own_checks`` for revision B, run by hand): the clock tree (3.557 ns of
insertion and 0.380 ns of skew at ss, 1.365 and 0.150 ns at ff), scan,
the four-state simulation, the floorplan check (55% in the scheduler's
area, 57% within 100 um of it, against 60%) and both grant-trace
comparisons pass; the clock wire comparison fails, 73 of 139 held nets
changed.

Revision B's fourth closing pass
--------------------------------

``316ec2d`` adds a fourth pass, which also buffers each SRAM output whose
net's load at ss is over 90% of the 27.56 fF limit, read from the net,
with a buf_4 at the SRAM's pin. It ran by hand on the third pass's final
database (renamed ``closed_3``) in the clone at ``2338053`` with
``316ec2d``'s ``close.tcl`` and Makefile, at 8 threads. A first start
stopped at the first change: the driver moves file quoted the bracketed
net name (``{bank_dout1\[61\]}``), which the SPEF mover did not find;
``316ec2d`` writes the file without list quoting. The second start:

.. code-block:: text

   eco: closing round 1, setup 0.041 ns at the slow corner (total 0.000 ns), 1 pins over the slew or capacitance limit
   eco: closing round 1, eco_b_close4_buffer_0 (sky130_fd_sc_hd__buf_4) beside u_bank_1/u_sram on bank_dout1\[61\]: setup 0.041 ns (total 0.000 ns), 0 pins over the limits
   eco: closing round 1, eco_b_close4_buffer_1 (sky130_fd_sc_hd__buf_8) beside u_scheduler/_20951_ on u_scheduler/_00011_: setup 0.063 ns (total 0.000 ns), 0 pins over the limits
   eco: closing route 0, 4 nets, 2 pins joined to their guides, 2 nets given guides, 0 router violations, 0 antenna violations
   eco: closed, setup 0.062 ns at the slow corner, hold 0.079 ns at the fast corner (scan inputs free), 0 pins over the slew or capacitance limit, 1 SRAM outputs over 90% of their load limit

The pass took 24 minutes. The one SRAM output left over 90% is
``u_bank_1/u_sram/dout1[31]``, whose load rose from 23.90 to 25.66 fF at
ss when the router, routing the buffer's nets, ripped up and routed its
neighbours again; it is under the limit.

Revision B's sign-off after the fourth pass
-------------------------------------------

``signoff run signoff/chip_eq_b.toml -j 6 --record --out
build/signoff/chip_eq_b`` in the same clone (its tree is ``316ec2d``'s
apart from documents): **SIGNOFF PASS chip_eq-revision_b, 30 passed**, in
about 45 minutes; the GDS read has SHA-256 ``233b9238...``. The record
was written to the clone's runs/signoff.csv and its revision B rows were
taken into this repository's.

.. list-table::
   :header-rows: 1

   * - Figure
     - After three passes (``2338053``)
     - After four passes
   * - Verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS, 30 passed
   * - Worst SRAM output load at ss
     - 27.74 fF (dout1[29], limit 27.56)
     - 25.73 fF at tt, 25.66 at ss (dout1[31])
   * - Setup at ss (func)
     - +0.040 ns
     - +0.062 ns
   * - Hold at ff
     - +0.076 ns
     - +0.076 ns
   * - Cells added, removed, resized, moved (frozen)
     - 217, 2, -, 0
     - 219, 2, 261, 0
   * - Cell area
     - 883,050 um2
     - 883,074 um2

The worst setup path runs from ``u_scheduler/pend[4]`` to
``u_scheduler/cross_distance[11]``. drc (2,613 s), lvs, antenna, equiv,
gatesim, bench, mutants (survivors 21, 26 and 91 noted, 93.3% and 95.0%),
clocks (122.44 ps at tt), crossings, routing, ir (0.039%) and power
(162.9 mW) passed.


After the bench test retire_order was added to revision B's contention
run (``2d1a904``), the same sign-off ran again in the clone at that
commit: SIGNOFF PASS chip_eq-revision_b, 30 passed, with the same figures
(its record left runs/signoff.csv unchanged), and mutants at 96.7% in
all (survivor 21 only) and 95.0% in the control draw (survivor 91 only);
survivor 26 of the first run is caught.

The base's sign-off ran again in the same clone at ``2d1a904``
(``signoff run signoff/chip_eq.toml -j 4 --record --out
build/signoff/chip_eq``), on the base's final database of flow-15:
SIGNOFF PASS chip_eq, 29 passed (frozen, rebuilt, levels, faults and
record not applicable), its record leaving runs/signoff.csv unchanged
(setup +0.245 ns at ss, hold +0.077 ns at ff). Both revisions therefore
have SIGNOFF PASS at one commit's scripts and bench.

``runs/layout_revision_b.png`` is drawn from this GDS by
flow/scripts/layout_image.py, with the command that the finish stage runs
for the base.

Revision B's own checks on the fourth pass's database (the commands of
``make own_checks`` for revision B, run by hand): the clock tree (3.557 ns
of insertion and 0.379 ns of skew at ss, 1.365 and 0.150 ns at ff), scan,
the four-state simulation, the floorplan check (55% in the scheduler's
area, 57% within 100 um of it, against 60%) and both grant-trace
comparisons pass; the clock wire comparison fails, 73 of 139 held nets
changed.

Revision B's closing passes run again
-------------------------------------

``make eco_close`` was started at ``a90b5c4`` in a second clone, on a copy
of the layout's and the base's final databases. Its first pass repeated
the hand-run first pass's repair and first route report for report
(driver moves, repaired setup report, router and antenna reports equal),
and was then killed by the kernel for want of memory in its diode step,
beside a sign-off run. Passes 2 to 4 were then run with make's commands
on the hand-run first pass's database, at 8 threads, and the first pass
once more, alone, on the layout (1 h 54 min):

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup once routed
     - Final DEF against the hand-run pass
   * - 1
     - -0.027 ns
     - equal (MD5 ``153dc486...``)
   * - 2
     - +0.089 ns, 9 pins over the limits
     - equal (MD5 ``1aebb653...``)
   * - 3
     - +0.041 ns
     - equal (MD5 ``647dc0c0...``)
   * - 4
     - +0.062 ns
     - equal (MD5 ``930e9e11...``), the database that signed off

Revision B's hand-off views
---------------------------

``make eco_handoff`` (with ``-o`` on the closing stage's GDS and revision
B's netlist, which were already built) at ``a6567c8`` in the sign-off
clone wrote the views of the fourth pass's database. They read back at
+0.035 ns of setup at ss and +0.055 ns of hold at ff in the functional
mode, against sign-off's +0.062 and +0.076 ns; the grant-trace comparison
of the synthesized and final netlists passes 12 of 12, and the pin order
equals the base's.

