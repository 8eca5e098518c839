========================================================================
flow-5: a clean clone, the lite reset synchronizer and the ECO in rounds
========================================================================

This run takes the RTL of commit ``4956631`` through the whole flow from a
fresh clone, with its build folder linked to an empty cache folder. It
answers three findings of the full sign-off run on flow-4 (runs/flow-4.rst,
section Finish stage and the first full sign-off run):

- crossings: ``s_axil_aresetn`` released the AXI4-Lite response registers
  directly. A ``reset_sync`` of the lite reset (``u_regs/u_lite_reset_sync``)
  now releases them, as the plan's section Resets gives (``4956631``; the
  sign-off bench, 16 of 16, and the reset test pass on it).
- clocks: 1,075 clock pins over 150 ps of slew at tt, all but three behind
  clock gate clones that drove 6 to 13 registers. On flow-4's routed
  database, read with the typical cells and the slow corner's extraction,
  gated nets whose estimated load (the clone script's star estimate) was at
  most 0.04 pF reached 124 ps at most, those of 0.08 to 0.09 pF up to
  224 ps. The clone script's group limit drops from 0.09 to 0.04 pF.
- routing, lvs, parasitics, drc, antenna, electrical and slack: the ECO
  stage, rewritten in rounds (runs/flow-4.rst, section The ECO stage in
  rounds).

The clone was made at ``4956631`` and built with ``make route``; it was then
brought to ``8897435`` (``git pull``), which changes only the ECO stage, the
Makefile, the plan and the floorplan check, none of them an input of the
stages up to routing (their checksums in ``build/flow/sums`` did not
change), and ``make -j 3 signoff`` went on from there. Thread counts are
the committed ones (8 for the flow, 12 for detailed routing and the ECO).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 115 s
     - 95,781 cells, 2,144,922 µm² (flow-4: 95,774)
   * - floorplan to detailed placement
     - 14 min
     - die 2621.68 x 1966.26 µm (0.04 and 0.03 µm over flow-4's, from the
       two new flip-flops), 44.69% at the first placement
   * - clock tree
     - 545 s
     - 1,712 gate clones (flow-4: 1,003), 3,637 pad buffers (2,277),
       leaves from 3.181 to 3.526 ns at ss on placement parasitics; after
       repair setup +0.584 ns, hold -0.198 ns at ss and -0.270 ns at ff on
       one endpoint; first grant 1.721 ns
   * - global route
     - 2,086 s
     - 0 overflow; before repair setup -0.819 ns, after it +0.083 ns and
       hold +0.074 ns at ff (flow-4: +0.286 and +0.087); first grant
       0.593 ns
   * - detailed route
     - 6,277 s (12 threads, beside the ECO trial on flow-4)
     - 52 passes, 2 markers left (met4 spacing of ``bank_dout1[35]`` at a
       south bank's top edge); 72 nets over the antenna ratio

The ECO stage, first form
=========================

``make -j 3 signoff`` at ``8897435`` ran the ECO stage with both rounds in
one session. Its first round::

    [INFO GRT-0015] Inserted 200 diodes.
    eco_before: slow       -0.199     -0.495      0.189      0.000
    eco_before: fast        4.125      0.000     -0.019     -0.168
    eco_before: first grant through oldest[2]   0.208 ns to u_scheduler/bank_addr1[17]$_DFFE_PN0P_/D (1.5 ns needed)
    [INFO RSZ-0034] Found 269 slew violations.
    [INFO RSZ-0051] Resized 24 instances: 24 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 88 hold buffers.
    eco: round 1, 601 cells added, resized or moved, 0 removed, 1202 nets to route again
    eco: round 1, 2 router violations
    eco: round 1, 13 antenna violations, 0 open nets, 274 slew and 18 capacitance violations, setup -0.927 ns, hold 0.000 ns

The setup repair, on wire-load estimates for the nets that it changed,
ended at +0.017 ns with the reserve; extracted after routing, the worst
path missed by 0.927 ns: an ``o2111ai_1`` (``u_scheduler/_20676_``) drove
0.062 pF with a 1.89 ns slew into four ``wire`` repeaters to
``bank_addr1[33]``. The second round then stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 268 EST-0104

once its new extraction was read into the session that had routed the first
round (after ``estimate_parasitics -placement``, the removal of decap and
225 new diodes). Each round now runs in a session of its own
(``2656a32``).

The second round in a session of its own
========================================

The round script of ``2656a32`` was run by hand on the first round's
routed database (``build/flow/eco/after_1.odb`` of the clean clone, copied
to a work folder), as the stage's driver would run it::

    eco: round 2, 13 antenna violations on the routes it starts from
    [INFO GRT-0015] Inserted 225 diodes.                         (30% margin)
    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0036] Found 13 capacitance violations.
    [INFO RSZ-0094] Found 22 endpoints with setup violations.    (-1.460 ns with the reserve)
    [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 16 hold buffers.
    eco: round 2, 272 cells added, resized or moved, 0 removed, 271 nets to route again
    eco: round 2, 0 router violations
    eco: round 2, 8 antenna violations, 0 open nets, 213 slew and 8 capacitance violations, setup 0.000 ns, hold 0.000 ns

Setup and hold are met on the round's extraction, and the two markers that
the route stage left are gone. Eight nets stay over the antenna ratio (four
in the scheduler, one in a MAC lane, one in each of banks 4 and 5, and a
scan enable), after 225 diodes on 13 nets. The slew and capacitance counts are at the flow's
limits, which hold the SRAM inputs to the view's 0.5 ns.

Finish stage and the checks the changes aimed at
================================================

The finish stage (by hand, on the second round's database copied to
``10_eco.odb``) took 411 s::

    finish: 51 routing violations in build/flow/reports/finish_drc.rpt, 8 antenna violations
    finish: slow        0.018      0.000      0.426      0.000
    finish: fast        4.380      0.000      0.079      0.000
    finish: first grant through oldest[0]   0.018 ns to u_scheduler/bank_addr1[55]$_DFFE_PN0P_/D (1.5 ns needed)

45 of the 51 are metal spacing and 6 NS metal; 45 involve the clock
trunk and hub nets, which carry the trunk's double-width, double-spacing
rule. The detailed router reported none.

``signoff run signoff/chip_eq.toml -j 8 --only
crossings,structure,equiv,rtl,routing,antenna,lvs,parasitics,slack,clocks,electrical,drc``
then ran on flow-5's GDS::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed     (3,873 s)
    FAIL  slack        45 of 46 items passed   nothing fails under the pending row chip_eq:slack: remove the row
    FAIL  clocks       16 of 17 items passed   nothing fails under the pending row chip_eq:clocks: remove the row
    OPEN  antenna      0 of 1 items passed     8 nets, e.g. u_lane[1].u_mac/_05616_ on met2 (684.86, at most 400.00)
    OPEN  electrical   9 of 19 items passed    213 slew pins at ss, worst u_scheduler/_20556_/Y 2.938 ns (103.4 fF, at most 50.36)

The worst slacks in the slack check's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss 1.60 V 100 C
     - +0.022
     - +0.426
   * - func
     - tt 1.80 V 25 C
     - +3.718
     - +0.173
   * - func
     - ff 1.95 V -40 C
     - +4.380
     - +0.079
   * - shift
     - ss
     - +20.505
     - +0.426
   * - shift
     - tt
     - +22.208
     - +0.173
   * - shift
     - ff
     - +22.869
     - +0.079

The slack and clocks rows came off the pending list. The project's clock
check on the final database passed: 3.626 ns of insertion and 0.556 ns of
skew at ss, 1.327 and 0.185 ns at ff (3.8 and 0.6 ns allowed), against
0.468 ns of skew on flow-4's tree after the ECO in rounds. The project's scan shift
simulation passed on the final database (``tests/scan/run.sh``), as did
the four-state simulation (``tests/xcheck/run.sh``, 50 passed), and the
grant trace of the final netlist matched the model's on all four workloads
(``tests/trace/run.sh netlist``, 6 passed).

Revision B on flow-5
====================

Revision B's layout script (``eco/revision_b/layout.tcl``) ran by hand on
flow-5's final database in 1,390 s (the base layout's open trunk nets had
stopped it on flow-4)::

    eco: 9 cells added
    eco: 0 router violations, 9 antenna violations
    worst slack max -0.59
    worst slack min -0.14

The slacks are the script's own, on its extraction, with the scan inputs
free; they have not been read path by path. The change lies on the
first-grant paths, which keep 0.018 ns on the base layout against the
1.5 ns reserve; whether the -0.59 ns path is one of them has not been
read. Revision B's sign-off run (``signoff/chip_eq_b.toml``) has not
run.
