==========
Revision B
==========

Revision B is the functional ECO of chip_eq. It changes one step of the bank
scheduler's rule. When carrier 0 has three or more chips pending and a read
request, its first request takes the first grant ahead of the age order. That
request is (0, 0) while g0 is below 4 and (0, 1) once half 0 has finished.
The second grant is chosen as before, as the first ranked request on the
other half whose bank pair does not overlap the first grant. The rule is
given in the *chip_eq specification*, section Revision B.

The frozen design is not edited, so make still rebuilds the base database.
The change is kept as two patches, which apply with ``patch -p1`` from the
repository root to a copy of the tree.

============================== ============================================
Patch                          Applies to
============================== ============================================
``bank_scheduler.patch``       ``rtl/bank_scheduler.sv``
``bank_scheduler_rule.patch``  ``tests/formal/bank_scheduler_rule.sv``, the
                               direct transcription of the rule
============================== ============================================

Behaviour at the ports
======================

No port, register or data format changes. The change is seen in the order of
the bank reads, that is in the grant trace at the csb1 and addr1 pins of the
eight macros, and in the cycle in which each equalized chip leaves
carrier_accumulator. Carrier 0 reaches three pending chips only through an
input burst, so the sustained workload gives the same trace in both
revisions. On the burst workload the revision B trace leaves the base trace
at cycle 405.

While carrier 0 holds the first grant, the other carriers wait, so some of
their chips come out later. In the reference model's burst workload every
equalized chip keeps its value, and 39 of the 440 chips leave
carrier_accumulator at another cycle, from one cycle earlier to three cycles
later than in the base revision.

The logic
=========

The patch lands in the block of bank_scheduler that picks the oldest carrier
and adds two signals.

==================== =========================================================
Signal               Meaning
==================== =========================================================
``anchor_first``     pend[0] is 3 or more and carrier 0 has a request
``first_choice[k]``  carrier k takes the first grant, which is carrier 0 when
                     anchor_first is set and the oldest carrier otherwise
==================== =========================================================

The first grant is taken from ``first_choice`` in place of ``oldest``. For carriers
1 to 3 this is an AND with the inverse of anchor_first, and for carrier 0 an
OR. It is the one gate level in front of the first grant that the section ECO
reserve of the *chip_eq specification* budgets for. anchor_first depends only
on the pend and step registers of carrier 0, so it settles early, and the
added delay is the one gate between the age order and the first grant. The
second grant, the pointer updates and the bank address multiplexers follow
the first grant as before and are not changed.

No flop is added, because the pending count already exists and the change
needs no new state. A new flop would have to be hooked to an existing clock
leaf, which changes the load and skew under that leaf, and stitched into an
existing scan chain, which changes the order and length of the chain. Both
effects are described in *Multibit split ECO: debanking and banking in
functional and timing changes (scan chain reordering, clock tree disturbance,
LEC, STA and scan regression gates)*, section 3 (steps 4 and 5) and
section 4. Without a new flop the scan chains and the clock tree of the
frozen database stay as they are.

Compare points
==============

Every register of the base scheduler keeps its name, so the key points of
the patched design map one to one onto those of the base design, as
described in *Functional ECO fundamentals: logic equivalence checking (logic
cones, keypoint mapping, formal verification)*, sections Logic cone and
Keypoint mapping. The first grant reaches the D input of every scheduler
register, through the pointer, retirement and arrival-order updates and the
bank read port. The logic cones that change are therefore the ones that end
at the scheduler's registers. No cone outside bank_scheduler changes,
because the other units see the scheduler only through its registers.

This sets what you should expect from the equivalence checks of the ECO
netlist:

* Against the patched RTL it must be equivalent at every key point.
* Against the base netlist it can differ only at key points inside
  bank_scheduler. A difference anywhere else points to a mapping fault or a
  stray edit.
* Scan enable and test mode must be held at their functional values, as
  section 5 of the multibit split ECO document requires.

Running the checks
==================

Run the checks from the repository root::

    eco/revision_b/run.sh

The script copies rtl/, tests/ and model/ to
``build/eco/revision_b/patched/``, applies both patches there and runs the
checks below. It prints each result as it goes, ends with the number of
passed and failed checks and exits non-zero on any failure. The trace,
latency and proof scripts take their repository root from their own
location, so they run on the patched copy and write their outputs inside it.
A full run takes about 15 minutes on two cores, most of it in the proof.

=========================== =================================================
Check                       Passes when
=========================== =================================================
Patches apply               both patches apply without fuzz
Grant traces                ``tests/trace/run.sh --revision eco rtl`` passes,
                            so the trace equals the model's revision B trace
                            on the sustained and the burst workload
Burst trace against base    the same burst trace differs from the model's
                            base trace
Latency                     ``tests/latency/run.sh --revision eco`` passes
Cell count                  the patched scheduler has fewer than 300 cells
                            more than the base scheduler and the same number
                            of flops, both synthesized alone by one Yosys
                            script against the typical sky130_fd_sc_hd
                            Liberty
Proof                       ``tests/formal/run_formal.tcl`` passes on the
                            copy, so the patched scheduler is proved by
                            k-induction to equal the patched rule, and an
                            undecided task fails
=========================== =================================================

In the copy, the script gives the grants tasks of the proof to Z3 and
leaves the other tasks on Yices. With Yices, the induction step of the
grants task did not finish on revision B within 25 minutes at a pending
limit of 8, while Z3 proved it in under a minute. At 16 the Z3 task takes
about ten minutes on two shared cores.

To see the checks fail, run the planted mode::

    eco/revision_b/run.sh --planted

It applies a variant of the scheduler patch with the threshold at 2 instead
of 3, together with the unchanged rule patch, in
``build/eco/revision_b/planted/``. The grant-trace test must fail on it, and
the script must exit non-zero.

Results
=======

=========================== ============================ ======================
Check                       Revision B                   Planted threshold 2
=========================== ============================ ======================
Patches apply               pass                         pass
Grant traces                pass (sustained 4000 cycles, fail (burst differs
                            burst 2400 cycles)           at cycle 404)
Burst trace against base    differs from cycle 405       differs from
                                                         cycle 404
Latency                     pass (8 of 8)                fail (dual retire and
                                                         burst cases)
Cell count                  -115 cells, +0 flops         -144 cells, +0 flops
Proof                       pass (carrier, order,        fail (grants task
                            grants and output tasks      without a proof)
                            by k-induction)
Script result               8 passed, 0 failed           6 passed, 3 failed
=========================== ============================ ======================

The cell count is the difference between two complete syntheses, in which
ABC restructures the whole scheduler. The patched scheduler has 115 fewer
cells and 22.5 um2 more area. The logic of the change is a compare on
pend[0] and one gate per carrier, so the figure does not measure the RTL
change and is not the count of the physical ECO.

After the physical ECO
======================

The netlist edit is proved before layout (below). Section 5 of the multibit split ECO
document names three gates that an ECO netlist must pass. For this change
they are the following:

* equivalence of the final netlist with the patched RTL, with the key points
  described above;
* setup and hold in every mode at the slow and fast corners, with the paths
  through the first grant to the bank address registers held to the 1.5 ns
  reserve of the base design;
* a scan shift simulation through every chain, which must show the chain
  lengths of the base database because no flop was added.

Also repeat the grant-trace comparison on the final netlist with
``tests/trace/run.sh --revision eco netlist FILE``, and the clock tree
check, whose insertion delay and skew must match the base database because
no clock sink was added.

The netlist edit and its proof
==============================

The change is made on the base's final database in two sessions. The first
places and routes nothing, and its netlist is proved before the second runs:

============================ ===============================================
Step                         What it does
============================ ===============================================
``make eco_edit``            ``edit.tcl`` writes the base netlist,
                             ``plan.py`` plans the edit on it and
                             ``edit.tcl`` makes it: ``eco_edit.odb``,
                             ``eco_edit.nets`` and ``eco_edit.v`` in
                             ``build/eco/revision_b_proof/patch``
``make eco_proof``           ``prove.py`` proves ``eco_edit.v`` equal to
                             revision B's synthesized netlist and to its
                             patched RTL
``make eco_layout``          depends on ``eco_proof``; ``layout.tcl`` places
                             the added cells and reroutes the listed nets of
                             ``eco_edit.odb``
``make eco_proof_planted``   passes only when ``eco_proof`` rejects the wrong
                             edit ``ECO_EDIT_VARIANT=anchor_swapped``
============================ ===============================================

The base is ``build/flow/11_final.odb`` unless ``ECO_SOURCE_DB`` names
another database. Each ``ECO_EDIT_VARIANT`` (``patch``, ``anchor_swapped``,
and the diagnostics ``first_grant_only`` and ``oldest_nets``) has its own
folder under ``build/eco/revision_b_proof``.

Where the edit lands. Synthesis keeps a net named ``oldest[k]``, but the net
is not the only place where the oldest carrier is decided, and the logic
after it is only right for the values that ``oldest`` can take. ``plan.py``
therefore finds, by simulating the netlist on random register values
against the rule, the nets that carry each ``first_grant[k][h]`` and
``grant[k][h]`` (19 on flow-8's base) and the gates beside them that form
the same grant from their drivers' inputs (3). The patch, mapped by Yosys
and ABC from ``patch_rule.v``, puts the grants of the rule with carrier 0
first on those nets while anchor_first holds and passes the base grants
otherwise: 73 cells on flow-8's base, no flop. The reasoning and the runs are
in ``runs/revision_b_edit.rst``.

The proof. ``prove.py`` reads both sides with the sky130_fd_sc_hd functional
models, with ``lec_cells.v`` in place of the primitives that Yosys does not
read. Every register is a key point, as in *Functional ECO fundamentals:
logic equivalence checking (logic cones, keypoint mapping, formal
verification)*, sections Logic cone and Keypoint mapping: its D, CLK and
asynchronous RESET or SET pins are compare points, its output is a cut
point matched by name, and so are the SRAM macros (black boxes) and the
outputs. scan_en and test_mode are held at 0, as section 5 of the multibit
split ECO document asks, scan_in is left free and scan_out is not compared.
A point that differs or is left undecided, an unmatched register, or a run
past ``ECO_PROOF_TIMEOUT`` fails the proof, and with it ``make eco_layout``.

The layout
==========

``make eco_layout`` runs ``layout.tcl`` in one or more OpenROAD sessions on
``eco_edit.odb``, with every base cell locked, and writes
``build/eco/revision_b/layout/11_final.*`` (database, DEF, netlist, SPEF at
ss and ff, GDS).

* Session 0 takes the fill out, places the added cells in the free space,
  each with two free sites on either side (every session places the cells
  that it adds so), repairs hold with buffers (without margin, since the base's worst hold
  endpoints stand at +0.002 ns and the transform's rows have no room for
  buffers beside them), sizes and buffers the edit's paths on placement
  estimates, destroys the wires of the changed nets and of the clock trunk
  and hub nets, routes them globally, gives a trunk or hub net whose
  guides reach over 300 um beyond its pins' box an L-shaped corridor of
  guides (``flow/scripts/guides.tcl``), routes them in detail, and checks
  the antenna ratio. Its routes are written to ``routed.odb``.
* Routes with a net over the ratio go to an antenna session (at most five
  in all). It reads the session's antenna report with the ECO rounds'
  reader, puts a diode_2 beside each input over the ratio, legalizes the
  diodes with every other cell locked, extends the diode nets' guides to
  the diodes' pins, and routes the diode, trunk and hub nets again in
  detail within their guides. repair_antennas, which placed the diodes
  until flow-15, stopped there with a segmentation fault (runs/flow-15.rst).
  A second detailed route in session 0 was refused (DRT-0352, congested
  guides), and an incremental global route after repair_antennas wrote
  every net's guides a second time (runs/flow-13.rst).
* Routes within the ratio go to a sizing session. It extracts them with the
  kit's rules in an OpenROAD of its own, and ends the layout, writing the
  final views, where setup, hold and the slew and capacitance limits are met
  on that extraction. Otherwise it repairs slew and capacitance on the
  changed nets and the added cells' nets, then setup by sizing, base cells
  included, and from the second round by buffering too. A base cell that no
  longer fits beside its neighbours gets its old master back and is held,
  and the repair runs again, at most four rounds. Each round after the
  first times the nets that earlier rounds made on placement estimates,
  with every other net on the extraction: a net split off by a repair
  buffer has no extracted values, and timed with no wire it read clean and
  then missed the slew limit once routed. Hold is repaired next. The
  changed cells are legalized with every other cell locked, and their nets,
  with the trunk and hub nets, are routed again in detail within their old
  guides, extended from any pin outside them to the nearest guide. No
  incremental global route runs: in flow-13 one that routed the repaired
  nets again sent them round the crowded scheduler and took setup from
  -0.683 ns to -6.372 ns. The fifth sizing session ends the layout with
  whatever it reads, for sign-off to judge.
* A sizing session stopped by a segmentation fault is run again by make
  with ``ECO_SIZING_GLOBAL_ROUTE=1``, which starts the incremental global
  route before the repair (runs/flow-14.rst, sections Probes on flow-13's
  routes and Revision B's layout in this run).
* A pin without an access point (DRT-1231) names its net in the session's
  file, and make runs the same session again with that net's wire
  destroyed too.

Each session's log is ``build/eco/revision_b/layout/layout_0*.log``; its
``eco:`` lines give the cells added, resized and moved, the nets routed
again, the router's violations and the antenna count.

In run flow-14 these sessions took revision B's setup at ss from -2.727 ns
to +0.203 ns on the extraction of its routes, in three sizing sessions and
one more antenna session, and revision B's sign-off run gave SIGNOFF PASS
(+0.204 ns; runs/flow-14.rst) on the RTL before the reset, marker and gap
mends. Run flow-15 makes revision B again on the base laid out from the
mended RTL.

The closing stage
=================

``make eco_close`` runs ``close.tcl`` four times: a first pass on the
layout's final database into ``build/eco/revision_b/closed_1``, and each
later pass on the previous one's final database (``closed_2``,
``closed_3``), the fourth into ``build/eco/revision_b/closed``, whose
``11_final.*`` revision B's sign-off, own checks and hand-off read. It
was added after revision B's sign-off on flow-15's layout failed frozen,
slack and electrical (runs/flow-15.rst, section Revision B's sign-off on
the layout).

* Each base cell that is not at its base place (the layout's sessions did
  not count a base cell that they both resized and moved) goes back to
  it, with its base master where the new one would overlap a base cell;
  the added cells are then legalized with every base cell locked, and a
  base cell left off its place stops the stage.
* Drivers are repaired on the extraction of the layout's routes, whose
  course stays: a driver gets a larger drive of its family, or a buffer
  beside it (buf_8 over 80 fF, buf_4 below) whose output takes the net,
  its loads, wire and guides, while the driver drives a new net to the
  buffer. A buffer is only sized. ``move_driver_spef.py`` writes a copy
  of the extraction in which each such net's driving pin is the buffer's
  output, and the stage times every change on that copy at ss, keeping it
  only if it takes a pin off the slew or capacitance limits or betters the
  slack by its pass's rule. Each round takes the drivers of the pins over
  the limits and, on each of the 30 worst paths under +0.05 ns, the stage
  with the most delay not yet tried; at most 40 buffers are added a pass.
  The first pass takes stages of at least 0.3 ns over 20 fF of wire, and
  keeps a change that betters the total negative slack without worsening
  the worst; its rounds end when one keeps nothing. The second takes
  stages of at least 0.25 ns, puts a buffer only on over 20 fF of wire,
  and keeps a change that betters the worst slack or the total without
  worsening either; its rounds end when no driver is left to try. Both
  end at the target or after the tenth round. On flow-15 the first pass
  read +0.006 ns on its moved-driver extraction and -0.027 ns on its
  routes, and kept nothing more once no path was negative; the second
  read +0.133 ns and +0.089 ns, and its route left two of the edit's nets
  with 9 pins just over the slew or capacitance limit, which the third
  pass, with the second's rules, repaired (+0.041 ns once routed).
* The fourth pass has the second's rules and also buffers each SRAM
  output whose net's load at ss is over 90% of the view's 27.56 fF limit,
  with a buf_4 at the SRAM's pin. The load is read from the net, since
  report_check_types' violators left out ``u_bank_1/u_sram/dout1[29]`` at
  27.74 fF, which failed revision B's sign-off after three passes. Such
  outputs count as pins over the limits in its rounds. On flow-15 it
  buffered that output and one setup driver, and read +0.062 ns once
  routed; revision B's sign-off on it gave SIGNOFF PASS.
* The nets of every cell that the stage added, resized or moved, and the
  trunk and hub nets, are routed again in detail within their guides,
  extended to any pin outside them; a new net gets guides over its
  cells. A router violation left stops the stage. Inputs over the antenna
  ratio get a diode each and their nets are routed again, at most three
  times.
* The final views are written and extracted, and setup, hold, the
  electrical limits and the SRAM outputs over 90% of their load limit
  are reported on that extraction.

Routing the edit's detoured nets again, within guides over their pins'
box, was tried first and did not converge (runs/flow-15.rst).
