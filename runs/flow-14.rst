=====================================================
flow-14: revision B's sizing sessions on flow-13's base
=====================================================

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
  routes that the antenna session had written, by a shell loop that is the
  layout rule's loop started at that session (8 threads, as make runs it).
  The rule itself did not run again, so this layout is not yet the output
  of one ``make eco_layout``.

@@RUN@@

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

@@PREVIEW@@
