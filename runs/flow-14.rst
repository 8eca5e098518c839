=======================================================
flow-14: revision B's sizing sessions on flow-13's base
=======================================================

This run remakes revision B's layout, sign-off, hand-off views and own
checks on the base database of the release run flow-13, in flow-13's clone
and build folder. No base stage ran again: the base's stage inputs are
unchanged since flow-13, whose final DEF is byte for byte flow-12's.

* ``make eco_layout`` at ``84be47c`` was stopped by process group during
  its first antenna session, once the probes below had shown the slew miss
  that ``202457d`` mends.
* ``make eco_layout`` at ``202457d`` (revision B's synthesis, edit and
  proof were up to date and did not run again) ran session 0 and one
  antenna session, as flow-13 had, and its first sizing session stopped
  with DPL-0036 (below).
* The clone was brought forward to ``51147e8``, which changes only the
  sizing sessions (session 0 and the antenna sessions are as at
  ``202457d``), and the layout was resumed from sizing session 1 on the
  routes that antenna session 1 had written, by a shell loop that is the
  layout rule's loop started at that session (8 threads, as make runs it).
  Its sizing session 1 stopped with DPL-0036 at the legalization, at the
  default reach and at 100 um (its log is kept as
  ``layout_0_sizing_1.log.51147e8``).
* At ``b5fcbb5``, which places a cell that is in a macro or outside the
  core at its nets' centre first and then tries a reach of 300 um, the loop
  was started again the same way, on the same routes. It ran sizing
  session 1, antenna session 2 and sizing sessions 2 and 3, from 07:31 to
  08:33, and wrote revision B's final views.
* The layout rule itself did not run again, so this layout is not the
  output of one ``make eco_layout``: session 0 and antenna session 1 ran in
  the make at ``202457d``, whose code for them ``b5fcbb5`` keeps, and the
  rest in the loop at ``b5fcbb5``. The hand-off views and the rerouted-net
  count were made with ``make -o`` naming the layout's sum, its GDS and
  revision B's synthesized netlist as old, so that make did not lay out or
  synthesize again; sign-off and revision B's own checks were run by hand
  with the commands that make runs.

Revision B's layout in this run
===============================

Session 0 and antenna session 1 repeated flow-13's figure for figure (73
edit cells, 89 cells added in all, 3 base cells sized in place, +0.278 ns on
placement estimates, 0 router violations, 2 nets over the antenna ratio;
then 11 diodes, 0 router and 0 antenna violations). The sizing sessions
(``eco:`` lines of ``build/eco/revision_b/layout/layout_0_sizing_N.log``):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Session
     - On the extraction of the routes it starts from
     - Repair and routes
   * - sizing 1
     - setup -2.727 ns at ss, hold +0.002 ns at ff, 38 pins over the slew
       or capacitance limit
     - rounds at -0.550, +0.136 and +0.159 ns (31 base cells sized in
       place, 35 given their old masters back in round 1 and 1 in round
       2), 0 pins over with the new nets estimated; legalization failed at
       the default reach (DPL-0036, rebuffer4152) and passed at 300 um; 15
       cells added, 53 sized, 0 moved, 151 nets routed again (82 pins
       joined to their guides, 15 new nets guided); 0 router violations, 1
       net over the antenna ratio
   * - antenna 2
     - 1 net over the ratio
     - 3 diodes, 73 nets routed again (71 trunk and hub nets); 0 router and
       0 antenna violations
   * - sizing 2
     - setup -0.149 ns (``u_scheduler/cross_distance[5]`` to
       ``cross_distance[26]``), hold +0.002 ns, 3 pins over (eco_b_patch_60
       1.54 ns, eco_b_patch_25 1.49 ns)
     - stopped by a segmentation fault in its first repair; make's rule
       runs it again with the incremental global route started, as here:
       rounds at +0.014 and +0.182 ns, 0 pins over; 5 cells added, 6 sized,
       30 nets routed again (10 pins joined to their guides, 5 new nets
       guided); 0 router and 0 antenna violations
   * - sizing 3
     - setup +0.203 ns at ss, hold +0.002 ns at ff, 0 pins over
     - none: the limits are met on the extraction, and the session wrote
       ``11_final`` (database, DEF, netlist, SPEF at ss and ff, GDS)

The first run of sizing session 2 stopped with ``Signal 11 received`` in
its first repair_timing (its log is kept as
``layout_0_sizing_2.log.crashed``); the second, with
``ECO_SIZING_GLOBAL_ROUTE=1``, ran through. Over the three sizing sessions
setup at ss went from -2.727 ns to +0.203 ns on the extraction of the
routes. The loop at ``b5fcbb5`` took 62 minutes; session 0 and antenna
session 1 took about 35 minutes in the make before it.

make's own loop (the layout rule's recipe, expanded by ``make -n``) was
run at ``576cdea`` with a stand-in ``openroad`` that answers each session
as flow-14's did: session 0, antenna session 1, sizing session 1 stopped
by ``Signal 11 received``, sizing session 1 again with
``ECO_SIZING_GLOBAL_ROUTE=1``, and sizing session 2 writing the final
views; the loop took each branch in that order, kept the stopped session's
log as ``.crashed`` and ended with status 0.

Revision B's sign-off
=====================

``signoff run signoff/chip_eq_b.toml -j 8 --record --out
build/signoff/chip_eq_b`` (the command of ``make eco_signoff`` with
``--record``), 08:35 to 09:10:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  electrical   19 of 19 items passed, 307 s
   PASS  slack        45 of 45 items passed, 310 s
   PASS  frozen       6 of 6 items passed, 383 s
   PASS  clocks       16 of 16 items passed, 511 s
   PASS  gatesim      24 of 24 items passed, 544 s
   PASS  power        4 of 4 items passed, 607 s
   PASS  routing      6 of 6 items passed, 665 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  lvs          10 of 10 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1991 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8.724e+05 wire_length_um=3.8014e+06 power_mw=161.77
     setup_slack_ns=0.20357 hold_slack_ns=0.001891 ...
   SIGNOFF PASS chip_eq-revision_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The other fifteen checks passed too (design, size, structure, crossings,
coverage, grid, placement, parasitics, corners, macros, rtl, mutants,
exceptions, constrained, sdc). lock is not applicable in the clone, which
has no locked limits beside it; ``signoff lock`` in the repository passes.
The run wrote revision B's 14 figures to ``runs/signoff.csv``, which is
committed, so the record item compares them from the next run on. A run
of ``--only slack,record`` afterwards (its own ``--out``) gave PASS slack
45 of 45 and PASS record 4 of 4 against the committed rows (SIGNOFF
PARTIAL, as ``--only`` gives).

Its frozen check counts 109 cells added, 3 removed (the gates that the edit
takes out, listed under ``except``), 36 resized and 0 moved. The worst
setup path at ss runs from ``u_scheduler/pend[1]`` through the new first
grant to ``u_scheduler/ahead[269]`` (+0.2036 ns); hold is +0.002 ns at ff.
Power on the sustained workload is 161.77 mW at tt, static drop 0.039%
(0.707 mV), clock pin slew at most 140.66 ps at tt.

Setup at ss before and after: -2.727 ns in flow-13's sign-off of revision
B, -2.727 ns on the extraction at the start of this run's first sizing
session, +0.203 ns on the extraction at the start of its third, and
+0.204 ns in sign-off.

Hand-off views, rerouted nets and own checks
============================================

``make -o build/eco/revision_b/sums/layout.sum -o
build/eco/revision_b/layout/11_final.gds -o build/eco/revision_b/1_synth.v
eco_handoff eco_rerouted`` wrote revision B's views to
``build/handoff/revision_b`` and read them back in OpenSTA:

.. code-block:: text

   readback: slow corner, worst setup slack 0.212 ns in the functional mode
   readback: fast corner, worst hold slack 0.002 ns in the functional mode
   handoff: views written to build/handoff/revision_b
   rerouted: 106739 nets before, 106845 after, 106739 in both
   rerouted: 450 nets in both with changed wires, 106 new nets, 0 nets removed
   rerouted: 34 of the changed nets are clock nets

The read-back agrees with sign-off within 9 ps of setup and 0 ps of hold.
The grant-trace comparison (``chip_eq_grant_trace.txt``) passes 12 of 12:
the RTL, the synthesized and the final netlist on the sustained, burst,
drop and pair_retire workloads against revision B's model, and it finds
the planted difference. The pin order file equals the base's.

Revision B's own checks of ``make own_checks`` were run by hand on its
final database, two or three side by side (the base's items ran in flow-13
on the same base database, and ``eco/revision_b/run.sh`` has no layout
input):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tests/clock/check_clock_tree.sh
     - PASS: insertion 3.707 ns and skew 0.544 ns at ss, 1.376 and
       0.179 ns at ff
   * - tests/scan/run.sh
     - PASS (``chains: 9 passed, 0 failed``): each chain shifts its
       pattern out after as many cycles as it has flops
   * - tests/xcheck/run.sh
     - PASS
   * - tests/clock/compare_wires.sh, the base's 10_route.odb against it
     - FAIL: 73 of 138 held nets changed (clock_wires_held)
   * - tests/floorplan/check_floorplan.sh on it
     - FAIL: 1 miss, the scheduler-reserve item at 64% cell density
       against 60% (a placement figure; the base's final reads 63%)

This run's final layout was drawn into ``runs/layout_revision_b.png``
(which now holds flow-15's revision B) by flow/scripts/layout_image.py
with the command that the finish stage runs for the base (``klayout -zz -rd gds=... -rd layers=... -rd
image=... -r flow/scripts/layout_image.py``).

Why revision B missed in flow-13
================================

flow-13's revision B layout read +0.278 ns of setup at ss on placement
estimates and -2.727 ns in sign-off. On its final database the worst path
runs from ``u_scheduler/step[5]`` through eco_b_patch_8, 9, 36 and 66, four
base gates, eco_b_patch_35 and 47 and the scheduler's grant buffers to
``u_scheduler/ahead[283]``. The edit's cells sit in the free sites between
x = 1,530 and 1,580 um and y = 720 and 756 um, the nearest to the cut
drivers, but several drive loads up to 120 um away through the crowded
scheduler: eco_b_patch_36 (a nand2_1) drove three loads over 117 um of
half-perimeter and 89 fF of routed net, eco_b_patch_35 (a nand2_1) one load
120 um away at 59 fF, and ``u_scheduler/_11319_`` (a nor4_1 whose net the
edit extended to eco_b_patch_29) slewed 4.5 ns at 68 fF. Session 0's
repair had seen neither the routed lengths nor that net, since
repair_design held every net that no added cell drives. Mapping the patch
for delay does not help: ``abc -D 500`` and ``-D 1500`` give the same 73
cells and a depth of five as the default script.

Probes on flow-13's routes
==========================

Each probe reads flow-13's revision B databases, in folders of their own
under the cache, with the layout script of the time.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Probe
     - Method
     - Outcome
   * - repair on the extraction, no routing
     - flow-13's final database and SPEF; repair_design on the changed
       nets and the added cells' nets, then repair_timing by sizing only,
       base cells free (no overlap test)
     - +0.223 ns (71 cells sized, 50 of them base cells, 1 buffer added).
       Without repair_design first, repair_timing stopped with a
       segmentation fault in a pin swap (GlobalRouter::addDirtyNet), so the
       sessions skip pin swaps
   * - exp1: sizing session 1
     - as above, base cells that no longer fit given their old masters back
       and held, three rounds; the changed nets routed again in detail
       within their old guides, extended to 97 moved pins
     - -0.550, -0.596 and -0.596 ns on the extraction in the rounds, 57
       base cells sized in place; 0 router violations, 1 net over the
       antenna ratio (one antenna session, 2 diodes). The next extraction
       read -0.549 ns: the estimate held once routed within the guides
   * - exp1: sizing session 2
     - the same on exp1's routes
     - stopped with a segmentation fault in the global router's callback
       (GlobalRouter::addDirtyNet, from swapMaster in SizeUpMove) in four
       variants on that database (1 thread, without repair_design, with
       ``-sequence``); with ``global_route -start_incremental`` first it ran,
       and read -0.380 ns after its first round, and its second round
       stopped with RSZ-0074 (a net whose global route reached one of its
       two pins)
   * - exp2: buffering from round 2
     - as exp1, with repair_timing buffering in rounds 2 and 3
     - session 1: -0.550 and then +0.058 ns on the extraction (16 cells
       added, 56 sized), -0.398 ns and 23 pins over the slew or
       capacitance limit once routed; session 2: +0.161 ns, then +0.055 ns
       and 8 pins over once routed; session 3 repaired again and session 4
       read +0.150 ns with the same 8 pins over: a wire buffer that
       repair_design had put in front of six antenna diodes drove 98 fF and
       slewed 1.81 ns. The net that a repair buffer splits off has no
       extracted values, so the repair timed it with no wire. Session 2 ran
       through without the fault of exp1
   * - exp3: new nets on placement estimates
     - exp2's routes after session 3, with ``202457d``'s rounds: every net
       estimated from the placement and the extraction read again over it
       before each later round
     - the wire buffer was sized up in round 1 and round 2 read 0 pins over
       the limits with the new nets estimated (+0.150 ns); its detailed
       route was ended by the kernel's out-of-memory killer (12.5 GB), with
       the preview sign-off below and the make running beside it
   * - the make at ``202457d``, sizing session 1
     - as exp3, on the routes of its own session 0 and antenna session,
       which equal flow-13's
     - each later round started worse than the last had ended (-0.472,
       -0.764 and -1.091 ns) and added 11, 21 and 20 buffers, and after the
       rounds the estimate read -0.903 ns; the legalization then stopped
       with DPL-0036 (rebuffer4152 found no site). A net that a buffer
       splits keeps the extracted values of its whole former wire, which
       the rounds then counted twice
   * - exp4: split nets on placement estimates
     - as exp3, but the nets that touch a cell added in the session are left
       out of the extraction read over the estimates
       (``eco/revision_b/filter_spef.py``)
     - rounds at -0.550, +0.136 and +0.159 ns, with 11 and then 2 buffers,
       and 0 pins over the limits; stopped once seen, for the run below

The sessions from ``51147e8`` therefore size first, buffer from round 2,
time the nets that the repair made or split on placement estimates in
each later round, and route the changed nets within their old guides. make runs a
sizing session stopped by a segmentation fault once more with the
incremental global route started (``ECO_SIZING_GLOBAL_ROUTE=1``).

A sign-off run of exp2's final layout (``signoff run signoff/chip_eq_b.toml
-j 4`` in a scratch clone whose build folder pointed at flow-13's base and
exp2's layout):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 388 s
   FAIL  electrical   13 of 19 items passed, 684 s
         fail slew/func/ss_100C_1v60: 7 pins over; worst ANTENNA_3379/DIODE 1.812 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire4159/X 98.71 fF (at most 81.49)
         fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_bank_2/u_sram/dout1[26] 27.59 fF (at most 27.56)
   PASS  slack        45 of 45 items passed, 686 s
   PASS  clocks       16 of 16 items passed, 1221 s
   PASS  lvs          10 of 10 items passed, 1527 s
   PASS  routing      6 of 6 items passed, 1614 s
   PASS  gatesim      24 of 24 items passed, 1748 s
   PASS  drc          3 of 3 items passed, 2362 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.14904 hold_slack_ns=0.001891 cells_added=109 cells_resized=37 cells_moved=0
   SIGNOFF FAIL chip_eq-revision_b (not signed off): 28 passed; failed: electrical, record

Setup at ss was met there (+0.149 ns, against OpenROAD's +0.150 ns on the
same extraction). Besides the wire buffer's net, one SRAM output at tt was
0.03 fF over its limit: ``bank_dout1[90]`` (``u_bank_2/u_sram/dout1[26]`` to
``wire2350``) keeps its cells and master, but its route changed, since the
detailed router rips up and routes again nets beside those it is given
(compare the base, whose worst SRAM output reads 23.98 fF at tt). The
sessions time only the slow and fast corners, so they do not see it.
