======================================================================
revision_b_edit: why flow-8's revision B edit was wrong, a proved edit
======================================================================

Brief
=====

On flow-8, ``eco/revision_b/layout.tcl`` cut the four ``u_scheduler/oldest[k]``
nets of the base's final database behind their drivers and put nine cells in
front of their loads (anchor_first from ``pend[4:0]``, ``active[0]``,
``step[2]`` and ``step[5]``, then ``first_choice[k]``). Sign-off's
equivalence check then found 913 of 11,270 registers whose next state differs
from revision B's synthesized netlist. This record gives the cause, with the
netlist lines, and the edit that replaces it: made in a session that places
and routes nothing, proved before any layout by ``make eco_proof``, which
``make eco_layout`` depends on. The base is flow-8's final database
(``ECO_SOURCE_DB=/var/cache/brickwork-eq/clean/flow/11_final.odb``); the
layout part was not run.

Cause
=====

The edit assumed that the net named ``oldest[k]`` is where the netlist
decides the oldest carrier, and that the logic after it computes the grants
from it as the RTL does. Neither holds. Synthesis (ABC) kept the net, since
the RTL marks it ``(* keep *)``, but it also built parts of the first grant
straight from the two inputs of each oldest driver, in either polarity, so
five gates beside the cut nets kept the base rule. And the grant logic after
``oldest`` was simplified with what ``oldest`` implies (the first carrier is
older than every other active carrier), so it is wrong for a first choice
that ``oldest`` can never give, such as carrier 0 while an older carrier is
active. Together they give flow-8's 913 registers; with the first mended,
the second alone still leaves 122.

The nets that the edit reads are right: ``pend[0..4]``, ``active[0]``,
``step[2]`` and ``step[5]`` are the Q nets of the registers
``u_scheduler/pend[b]$_DFF_PN0_``, ``active[0]$_DFF_PN0_`` and
``step[2|5]$_DFFE_PN0P_`` (``pend[0]`` is bits 4:0 of ``pend``,
``step[0][h][2]`` is bit 3h + 2), all with true polarity (Q pins of
``sdfrtp`` cells), and ``oldest[k]`` is carrier k's (its values equal the
rule's ``oldest[k]`` on 8,192 random register states). Scan insertion and the
ECO rounds did not change this logic: the gates below carry the instance
names that synthesis gave them in flow-8's ``1_synth.v``, module
``bank_scheduler`` (``_11122_`` at line 20572,
``_11241_`` at 21177, ``_11501_`` at 22485, ``_11098_`` at 20455, ``_11473_``
at 22332), and the repair only buffered the grant nets after them (for example
``u_scheduler/wire537``, a ``buf_16`` after the ``grant[0][1]`` driver).

First grant beside the oldest nets
----------------------------------

Lines of the base's final netlist (flow-8, ``11_final.v``)::

    401303  sky130_fd_sc_hd__nand2_1 \u_scheduler/_11115_  (.A(\u_scheduler/_03527_ ),
                .B(\u_scheduler/active[1] ), .Y(\u_scheduler/_03528_ ));
    401316  sky130_fd_sc_hd__nand2_1 \u_scheduler/_11121_  (.A(\u_scheduler/_03531_ ),
                .B(\u_scheduler/_03533_ ), .Y(\u_scheduler/_03534_ ));
    401319  sky130_fd_sc_hd__nor2_2 \u_scheduler/_11122_  (.A(\u_scheduler/_03528_ ),
                .B(\u_scheduler/_03534_ ), .Y(\u_scheduler/oldest[1] ));
    401684  sky130_fd_sc_hd__nor3_2 \u_scheduler/_11241_  (.A(\u_scheduler/step[8] ),
                .B(\u_scheduler/_03528_ ), .C(\u_scheduler/_03534_ ), .Y(\u_scheduler/_03650_ ));
    402442  sky130_fd_sc_hd__nor3_1 \u_scheduler/_11501_  (.A(\u_scheduler/_03484_ ),
                .B(\u_scheduler/_03528_ ), .C(\u_scheduler/_03534_ ), .Y(\u_scheduler/_03903_ ));

``oldest[1]`` is the NOR of its two halves ``_03528_`` and ``_03534_``;
``_11241_`` is the NOR of the same halves and ``step[8]``
(``step[1][0][2]``), that is ``oldest[1] && request[1][0]``, the first grant
``first_grant[1][0]`` itself, and ``_11501_`` is ``first_grant[1][1]``. The
same holds for carrier 2 (``_11070_`` and ``_11211_`` read ``_03476_`` and
``_03482_``, the inputs of the ``oldest[2]`` driver ``_11234_``). For carrier
0 the inverse is made apart::

    401240  sky130_fd_sc_hd__inv_1 \u_scheduler/_11093_  (.A(\u_scheduler/_03505_ ), .Y(\u_scheduler/_03506_ ));
    401250  sky130_fd_sc_hd__inv_1 \u_scheduler/_11097_  (.A(\u_scheduler/_03509_ ), .Y(\u_scheduler/_03510_ ));
    401252  sky130_fd_sc_hd__nand2_1 \u_scheduler/_11098_  (.A(\u_scheduler/_03506_ ),
                .B(\u_scheduler/_03510_ ), .Y(\u_scheduler/_03511_ ));
    401529  sky130_fd_sc_hd__nor2_2 \u_scheduler/_11192_  (.A(\u_scheduler/_03509_ ),
                .B(\u_scheduler/_03505_ ), .Y(\u_scheduler/oldest[0] ));

``_03511_`` is ``!oldest[0]`` from the inverted halves, and it feeds
``first_grant[0][1]`` (``_03512_ = NOR(_03500_, _03511_)``). In flow-8's
edited netlist the new ``eco_b_first_choice_1`` drives ``oldest[1]`` while
``_11241_`` (line 401722 there) still reads ``_03528_`` and ``_03534_``: the
loads of the cut nets take the new rule, these five gates the old one, and
the first grant is neither. ``prove.py`` on flow-8's edited netlist finds
the same 913 registers as sign-off, in the same groups (480 ``ahead``, 72
``low_chip``, 72 ``read_base``, 64 ``bank_addr1`` and so on, table below).

Grant logic that assumes the oldest carrier is first
----------------------------------------------------

::

    402344  sky130_fd_sc_hd__inv_1 \u_scheduler/_11472_  (.A(\u_scheduler/_03698_ ), .Y(\u_scheduler/_03874_ ));
    402349  sky130_fd_sc_hd__a31oi_1 \u_scheduler/_11473_  (.A1(\u_scheduler/_03874_ ),
                .A2(\u_scheduler/_03616_ ), .A3(\u_scheduler/_03617_ ),
                .B1(\u_scheduler/_03512_ ), .Y(\u_scheduler/_03875_ ));
    402374  sky130_fd_sc_hd__nand3_4 \u_scheduler/_11480_  (.A(\u_scheduler/_03873_ ),
                .B(\u_scheduler/_03875_ ), .C(\u_scheduler/_03881_ ), .Y(\u_scheduler/_03882_ ));

``_03882_`` is ``grant[0][1]``; ``_03874_`` is ``first_grant[0][0]``
(``_03698_ = NAND(oldest[0], _03500_)``), ``_03616_`` is ``!overlap[0][0]``
and ``_03617_`` is ``request[0][1]``. So carrier 0 gets the second grant on
half 1 whenever it has the first on half 0 and its own half-1 read does not
overlap, with no age compare. The RTL's ``second_pick[0][0][0]`` also asks
``!eligible[0][0][j] || older[0][j]`` for every other carrier j; ABC dropped
those terms because ``oldest[0]`` already implies ``older[0][j]`` for every
active j. Under revision B carrier 0 can take the first grant without being
the oldest, and then this gate gives it the second grant too when an older
eligible carrier should have it. Example, with a consistent age order:
carriers 0 and 1 active, carrier 1 older, ``pend[0] = 4``, carrier 0 at steps
(2, 1), carrier 1 at (4, 0), no overlaps. The rule gives (0, 0) and (1, 1).
With flow-8's cut and the five gates above mended (``oldest_nets`` below),
the netlist gives (0, 0), (0, 1) and (1, 1): two reads on half 1.

Runs of the proof on wrong edits
--------------------------------

``prove.py`` (below) against revision B's synthesized netlist, on flow-8's
base:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Compare points that differ
     - Registers by group
   * - flow-8's edited netlist (``clean/eco/revision_b/layout/11_final.v``)
     - 913, 0 undecided (96 s); against the patched RTL the same 913, 0
       undecided (78 s), where sign-off's rtl check left 92 undecided
     - 480 ahead, 72 low_chip, 72 read_base, 64 bank_addr1, 48
       cross_distance, 48 high_chip, 36 head_chip, 20 pend, 20 step, 18
       rd_window_end, 8 bank_csb1, 6 older_pair, 6 rd_bank, 4 rd_carrier, 4
       rd_g, 3 active, 2 rd_retire, 2 rd_valid: sign-off's 913
   * - ``oldest_nets``: the nets that carry ``oldest[k]`` or its inverse
       (the four named nets and ``_03511_``) and their four side gates
     - 122
     - 64 bank_addr1, 9 rd_window_end, 8 bank_csb1, 8 cross_distance, 8
       low_chip, 8 read_base, 6 high_chip, 3 rd_bank, 3 step, 2 rd_carrier, 2
       rd_g, 1 rd_valid
   * - ``first_grant_only``: the 11 nets that carry a first grant, grants
       left to the base logic
     - 500
     - 240 ahead, 64 bank_addr1, 34 low_chip, 34 read_base, 33
       cross_distance, ...
   * - ``anchor_swapped`` (the planted wrong edit below)
     - 918
     - every scheduler register group

Fix
===

``eco/revision_b/layout.tcl`` is split. ``eco/revision_b/edit.tcl`` makes the
netlist edit in an OpenROAD session that places and routes nothing, from
``ECO_SOURCE_DB`` (``build/flow/11_final.odb`` by default, as
``$(FLOW_BUILD)/11_final.odb`` in the Makefile). It writes the base netlist,
runs ``eco/revision_b/plan.py`` on it and carries out the plan:

* rectification points: the nets that carry each ``first_grant[k][h]`` and
  ``grant[k][h]`` of the base rule, in either polarity, found by simulating
  the netlist on 8,192 random register states (in blocks of 1/16 to 15/16
  ones) against the rule; buffers, inverters and gates that AND a grant with
  a term it implies follow their root and are left alone. On flow-8's base
  there are 19 roots (11 first grants, 8 grants, among them
  ``_03882_``, ``_03758_`` as ``!grant[1][1]``, ``_03650_``, ``_03903_``,
  ``_03698_``);
* side gates: a gate that reads all the inputs of a root's driver (3:
  ``_11193_``, ``_11320_``, ``_11619_``) must factor through the root on its
  truth table, and is then made from the new root;
* the patch: ``patch.v`` around ``eco/revision_b/patch_rule.v`` gives each
  root, while anchor_first holds, the grants of the rule with carrier 0 first
  (the second grant by the base rule: the oldest eligible carrier on the other
  half, by ``older_pair``) and otherwise its old value; Yosys and ABC map it
  onto sky130_fd_sc_hd cells, and the cell that drives each root takes the
  old driver's drive strength.

On flow-8's base the edit cuts 19 nets behind their drivers, removes the 3
side gates and adds 73 cells (``eco_b_patch_*``; goal: at most 300), places
them at the centre of their old neighbours without legalizing, and lists 145
nets to reroute in ``eco_edit.nets``. It writes ``eco_edit.odb`` for
``layout.tcl`` (which now reads ``ECO_EDITED_DB`` and only legalizes the
``eco_b_*`` cells with every other cell locked and reroutes the listed nets)
and ``eco_edit.v`` for the proof.

No flop is added. The patch is combinational and the removed side gates are
combinational, so no register joins a clock leaf or a scan chain: the clock
tree's sinks and loads and the eight chains' order and length stay as the
base made them, as *Multibit split ECO: debanking and banking in functional
and timing changes (scan chain reordering, clock tree disturbance, LEC, STA
and scan regression gates)*, section 3 (steps 4 and 5) and section 4, would
otherwise require. The cells added do load the register outputs that feed
the patch (``pend``, ``active``, ``step``, ``older_pair``,
``cross_distance``), which is a timing matter, not a clock one.

Proof
=====

``eco/revision_b/prove.py`` follows *Functional ECO fundamentals: logic
equivalence checking (logic cones, keypoint mapping, formal verification)*,
sections Logic cone, Keypoint mapping and Formal verification. Both sides
are read by Yosys with the sky130_fd_sc_hd functional models from
``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog``, whose primitives
(UDP tables, which Yosys does not read) are replaced by
``eco/revision_b/lec_cells.v``: the multiplexers as functions, the flop
primitives as black boxes, the latch of the clock-gate cells as transparent
(so the clock pin of each register compares ``CLK & (GATE | SCE)`` of its
gate, whichever clone drives it), the tie cell as constants.
``tests/eco/check_lec_cells.sh``, the first step of ``make eco_proof``,
checks the stand-ins' port order against the primitives and the multiplexers
against them on every input (iverilog reads the UDP tables). Every flop
primitive and SRAM macro (black box) is turned into ports: its D, CLK and
RESET or SET pins, and the macro inputs, are compare points, its outputs cut
points shared by both sides once the registers are matched by name (the
cell name without its flop type, the same after synthesis, scan insertion
and the ECO rounds). The outputs are compare points too. scan_en and
test_mode are held at 0 (section 5 of the multibit split ECO document;
*Does an LEC failure always mean an RTL bug: mapping, optimization and
black-box causes*, its second reason), scan_in is free and scan_out, 0 in
the RTL and the chain ends after stitching, is not compared. Each compare
point is one output of a combinational miter, and ABC (``&fraig``, then
``&sat -a`` at 100,000 conflicts per point) must prove every one constant 0.
A point that differs or is undecided, a register or macro on one side only,
or a run past the time limit fails.

The gold side is revision B's synthesized netlist
(``build/eco/revision_b/1_synth.v`` from ``make eco_synth``), or its patched
RTL (``build/eco/revision_b/patched/rtl``) elaborated by yosys-slang and
lowered by the flow's own Yosys synthesis steps up to its ABC mapping, with
registers named from the wires they drive as the flow names them and mapped
onto library flops. Both proofs see 11,270 registers, 8 macros and 81 output
bits: 24,477 compare points.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make eco_proof ECO_SOURCE_DB=.../clean/flow/11_final.odb FLOW_THREADS=3``
     - edit: 19 roots, 3 side gates, 73 cells. Against the synthesized
       netlist and against the patched RTL: 24,477 equal, 0 differ, 0
       undecided each (106 s and 84 s, of which 47 s and 38 s reading the
       two sides and 1 s in ABC). Exit 0. Run again after the stand-in
       check below joined the target: both proofs pass, 154 s
     - 204 s
   * - ``make eco_proof_planted`` (same overrides): ``eco_proof`` with
       ``ECO_EDIT_VARIANT=anchor_swapped``, anchor_first inverted in the patch
     - against the synthesized netlist: 23,559 equal, 918 differ, 0
       undecided; ``proof.ok`` not made, make stops (the RTL proof is not
       reached); the target passes
     - 110 s
   * - ``make eco_layout ECO_EDIT_VARIANT=anchor_swapped`` (same overrides)
     - stops at the failed proof (exit 2); ``layout.tcl`` does not start and
       no ``build/eco/revision_b/layout`` folder is made
     - 118 s
   * - ``make eco_proof ECO_EDIT_VARIANT=oldest_nets`` and ``first_grant_only``
     - 122 and 500 points differ against the synthesized netlist (table
       above); make stops
     - 130 s each
   * - ``prove.py --gold-rtl rtl`` (the base RTL) on the patch edit
     - 917 differ, all in ``u_scheduler``: the RTL proof sees the change
     - 103 s
   * - ``tests/trace/run.sh --revision eco netlist .../patch/eco_edit.v``
     - 6 passed, 0 failed: the sustained, burst, drop and pair_retire traces
       equal revision B's model traces (flow-8's final netlist failed burst,
       drop and pair_retire) and the planted difference is found
     - 549 s (2 jobs)

The outputs are in ``build/eco/revision_b_proof/`` (one folder for each
variant, with ``edit.rpt``, ``plan.tcl``, ``proof_synth/`` and
``proof_rtl/`` holding ``report.txt`` and ``points.txt``), and
``flow8_synth/`` for flow-8's edited netlist.

What was not run
================

* ``layout.tcl`` (placement and routing of the edit): it waits for the new
  base. ``make eco_layout`` will take ``$(FLOW_BUILD)/11_final.odb``, redo
  the edit and the proof on it, and only then place and route.
* Sign-off of revision B, timing, the scan shift simulation and the clock
  check: they need the layout.
* The proof on the new base: ``make eco_proof`` after the flow run.

Open
====

* Timing. Each grant root now has the patch's mux (one or two cells)
  between its old driver and its loads, on the path from the age order to
  the bank address registers that the 1.5 ns reserve covers, and the anchor
  net fans out from one minimum-size cell to about twenty pins.
  ``layout.tcl`` places and routes but does not size or buffer; the ECO's
  timing has to be checked, and the patch cells sized, on the new layout.
* The plan finds its roots by simulation. A net that equals a grant on all
  8,192 states but not on every state would be a wrong root; the proof, not
  the plan, is what catches it (an earlier plan on 4,096 uniform states took
  such a net, ``_03065_``, and the proof failed at ``high_chip[11]``).
* ``make eco_synth`` runs ``eco/revision_b/run.sh`` in full first (about 9
  minutes here, with ``sby -j 4``), and made ``build/flow/views`` for the
  SRAM views.
* ``signoff/chip_eq_b.toml`` still names ``build/flow/11_final.odb`` as the
  frozen start, whatever ``ECO_SOURCE_DB`` is.
