================================================
flow-8: make signoff from an empty build folder
================================================

This run is ``make -j 3 signoff`` in a fresh clone made at ``6eab3b8``,
with its build folder linked to an empty cache folder on a replaced
machine, so every stage from synthesis on ran by make with the committed
thread counts (8 for the flow, 12 for detailed routing and the ECO
rounds). The clone was brought to ``e0c179c`` by ``git pull`` during its
global-route stage. The pull changed only the bench, the README, the run
records and the pending list, none of them an input of a flow stage.

It is the first run in which the closing ECO rounds run by make from the
routed database. flow-5 to flow-7 shared one placement, made on the
earlier machine. Here synthesis gave the same netlist (2,144,922 µm²),
but placement and the tree came out otherwise (1,761 gate clones against
flow-5's 1,712), so every figure after synthesis is this run's own.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 96 s
     - 2,144,922 µm², as flow-5
   * - floorplan to detailed placement
     - 10 min
     - 45.00% at the floorplan, 44.69% at the first placement; 5,579 of
       12,117 scheduler cells in its thinned area at 17% density
   * - clock tree
     - 350 s
     - 1,761 gate clones, 607 tree buffers, 3,575 pad buffers, leaves
       from 3.140 to 3.631 ns at ss on placement parasitics; after repair
       setup +0.946 ns, hold +0.082 ns at ff; first grant 1.603 ns
   * - global route
     - 1,323 s
     - 0 overflow; before repair setup -0.042 ns, after it +0.248 ns and
       hold +0.079 ns at ff; first grant 0.713 ns
   * - detailed route
     - 3,105 s (12 threads, alone on the machine)
     - 12 passes (53,633, 28,664, 27,516, 5,634, 1,077, 304, 154, 52, 3,
       3, 3, 0 markers), none left; 58 nets over the antenna ratio

ECO stage
=========

The stage took 6,133 s and stopped after four of its five rounds, when a
round left nothing to mend::

    eco: round 1, 58 antenna violations on the routes it starts from
    eco_before: slow       -0.035     -0.035      0.414      0.000
    eco_before: fast        4.315      0.000      0.043      0.000
    eco: round 1, 554 cells added, resized or moved, 0 removed, 1223 nets to route again
    eco: round 1, 15 antenna violations, 0 open nets, 181 slew and 21 capacitance violations, setup -0.853 ns, hold 0.000 ns
    eco: round 2, 484 cells added, resized or moved, 0 removed, 618 nets to route again
    eco: round 2, 3 antenna violations, 0 open nets, 116 slew and 9 capacitance violations, setup 0.000 ns, hold -0.051 ns
    eco: 708 diodes taken off 21 SRAM input nets
    eco: 2 diodes put beside inputs over the antenna ratio, 1 of those inputs' buffers made buf_16
    eco: 47 SRAM inputs and 22 SRAM outputs buffered at their pins, 9 drivers sized up, 4 nets split by a buffer, 0 nets left
    eco: round 3, 191 cells added, resized or moved, 708 removed, 410 nets to route again
    eco: round 3, 13 antenna violations, 0 open nets, 16 slew and 2 capacitance violations, setup 0.000 ns, hold 0.000 ns
    eco: 25 diodes put beside inputs over the antenna ratio, 23 of those inputs' buffers made buf_16
    eco: 0 SRAM inputs and 0 SRAM outputs buffered at their pins, 1 drivers sized up, 1 nets split by a buffer, 1 nets left (u_scheduler/_01251_)
    eco: round 4, 54 cells added, resized or moved, 0 removed, 82 nets to route again
    eco: round 4, 0 antenna violations, 0 open nets, 0 slew and 0 capacitance violations, setup 0.000 ns, hold 0.000 ns
    eco: 4 rounds, 0 router violations, 0 antenna violations, 0 open nets

Every round's detailed routing ended with no marker. The first two rounds
repeat flow-6's pattern: setup falls to -0.853 ns after the first round,
whose repair saw the changed nets through wire-load estimates, and the
second round restores it. The third round is the first closing round. Of
its 22 SRAM outputs buffered at the pin, most were under the view's
limit and over 90% of it (``6eab3b8``). The one net left in round 4
(``u_scheduler/_01251_``) had no miss once extracted.

Finish stage
============

The finish stage took 376 s::

    finish: 33 routing violations in build/flow/reports/finish_drc.rpt, 0 antenna violations
    finish: slow        0.055      0.000      0.443      0.000
    finish: fast        4.318      0.000      0.073      0.000
    finish: first grant through oldest[0]   1.711 ns to u_scheduler/bank_addr1[19]$_DFFE_PN0P_/D (1.5 ns needed)
    finish: first grant through oldest[1]   1.648 ns to u_scheduler/ahead[448]$_DFF_PN0_/D (1.5 ns needed)
    finish: first grant through oldest[2]   1.704 ns to u_scheduler/bank_addr1[19]$_DFFE_PN0P_/D (1.5 ns needed)
    finish: first grant through oldest[3]   1.928 ns to u_scheduler/bank_addr1[55]$_DFFE_PN0P_/D (1.5 ns needed)

The 33 are the finish stage's own check on the clock trunk and hub nets
with their double-width, double-spacing rule, as in flow-5 to flow-7 (45
there); the detailed router reported none. Every first-grant path keeps
the 1.5 ns reserve, the first run in which all four do.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - flow-6 (two rounds)
     - flow-7 (five rounds, by hand)
     - flow-8 (four rounds, by make)
   * - setup WNS at ss, finish stage
     - -0.043 ns
     - +0.410 ns
     - +0.055 ns
   * - hold WNS at ff, finish stage
     - +0.079 ns
     - +0.081 ns
     - +0.073 ns
   * - nets over the antenna ratio
     - 7
     - 0
     - 0
   * - slew and capacitance misses on the flow's extraction
     - 213 and 8
     - 0 and 0
     - 0 and 0
   * - worst first grant
     - -0.043 ns
     - 1.458 ns
     - 1.648 ns

The full sign-off run
=====================

The Makefile's own run of the base revision stopped at its electrical
check, 7 minutes in, which failed only because the pending list still
held a row for flow-7's electrical miss (``nothing fails under the
pending row chip_eq:electrical: remove the row``). That run was stopped
by hand, the row was removed (``c547392``), and the full run was started
again in the same clone with ``--record``
(``signoff run signoff/chip_eq.toml -j 8 --record``), beside revision
B's run and the own checks. It took 56 minutes::

    PASS  drc          3 of 3 items passed, 3328 s
    PASS  lvs          10 of 10 items passed, 1568 s
    PASS  routing      6 of 6 items passed, 1045 s
    PASS  antenna      1 of 1 items passed, 399 s
    PASS  electrical   19 of 19 items passed, 435 s
    PASS  slack        45 of 45 items passed, 439 s
    FAIL  clocks       14 of 16 items passed, 664 s
            fail slew/func/tt_025C_1v80: 161.98 ps (at most 150), u_scheduler/low_chip[11]$_DFF_PN0_/CLK; 8 of 11270 pins over
            fail slew/shift/tt_025C_1v80: 161.98 ps (at most 150), u_scheduler/low_chip[11]$_DFF_PN0_/CLK; 8 of 11270 pins over
    SIGNOFF FAIL chip_eq (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, bench,
coverage (100% of lines and branches), equiv, crossings, grid,
placement, parasitics, macros, corners, exceptions, constrained, rtl,
sdc, power, gatesim, mutants, ir and goals. ``--record`` wrote the run's
figures to runs/signoff.csv.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - flow-6
     - flow-8
   * - setup WNS (func, ss)
     - -0.039 ns
     - +0.151 ns
   * - hold WNS (ff)
     - +0.079 ns
     - +0.062 ns
   * - cell area
     - 833,363 µm²
     - 833,212 µm²
   * - wire length
     - 3.616 m
     - 3.628 m
   * - power (typical, bench activity)
     - 145.78 mW
     - 145.76 mW
   * - IR drop, worst rail
     - 0.039%
     - 0.039% (0.707 mV)
   * - clock skew (sign-off's reading)
     - not noted
     - 0.745 ns
   * - clock pin slew at tt
     - under 150 ps
     - 161.98 ps (8 pins)

The clock pin miss
==================

Six of the eight pins are the loads of ``clock_tree_367``, a
``clkbuf_8`` at (1576, 642) µm whose six scheduler registers spread
over 135 µm. Its net carries 96 fF, and its output slews 0.267 ns at
ss on the flow's extraction. Read with the typical cells on the slow
extraction, its loads came out at 0.173 ns and the outputs of one gate
clone (``u_accumulator/g_slot[0].u_output_gate/u_gate_clone1706``, a
``sdlclkp_4`` with two registers 160 µm apart) at 0.166 ns. The tree
stage made both nets. The ECO rounds read slew at ss and ff against the
constraints' 0.5 ns clock limit, so they never saw the pins.

A rule for the closing rounds was tried by hand in a copy of the build
folder, as a fifth round on this run's fourth: every clock net whose
register pins slewed over 0.22 ns at ss had its driver sized up, or,
at the family's largest drive, a ``clkbuf_8`` put beside it. The round
sized up ``clock_tree_367_buffer`` to ``clkbuf_16`` and buffered 7 gate
outputs, and left no clock net over 0.22 ns, but 2 nets over the
antenna ratio. The project's clock check then read::

    clock: slow        4.030      3.063      0.967

against 3.829 and 0.766 ns before the round. The six scheduler
registers had moved from 3.37 to 4.03 ns: the resized buffer's input
net, routed again, slewed to 0.635 ns. The rule was not committed. A
fix must hold the parent net's route, or size the driver in place.

The clock tree targets
======================

``tests/clock/check_clock_tree.sh`` on the final database fails::

    clock: slow        3.829      3.063      0.766
    clock: fast        1.424      1.137      0.287
    clock: FAIL, insertion delay 3.829 ns at slow is over 3.800 ns
    clock: FAIL, skew 0.766 ns at slow is over 0.600 ns

The latest sinks are lane 6's coefficient registers, the earliest the
scheduler's ``bank_addr1`` registers. After the tree stage the leaves
lay between 3.140 and 3.631 ns on placement parasitics; flow-7, on the
earlier machine's tree, read 3.628 and 0.558 ns on its final database.
The same check on the flow's earlier databases shows where the delay
came from::

    10_route.odb     clock: slow        3.516      3.054      0.462
    eco/after_1.odb  clock: slow        3.574      3.084      0.489
    eco/after_2.odb  clock: slow        3.792      3.068      0.724
    eco/after_3.odb  clock: slow        3.794      3.063      0.731
    11_final.odb     clock: slow        3.829      3.063      0.766

The routed design met both targets, and the second ECO round added
0.22 ns to the latest sinks. Along the clock path of
``u_lane[6].u_mac/g_coef[1].stored_i[3]``, every stage is unchanged
between the first and second rounds except the hub net
``clock_hub_pair_2``, a ``clkbuf_16`` at (1531, 968) µm that drives two
taps 1.1 and 1.3 mm away::

    after_1  clock_hub_pair_2_buffer/X  arrival 2.078 ns  slew 0.563 ns  load 0.345 pF  4 diodes
    after_2  clock_hub_pair_2_buffer/X  arrival 2.283 ns  slew 0.892 ns  load 0.495 pF  5 diodes

The second round put a fifth diode on the net and, as every round does,
routed the trunk and hub nets again; the new route carries 0.15 pF more.
The rounds route those nets again since flow-4's ECO left 26 of them open
when their wires had changed. The fix is to keep the
trunk and hub routes (repair their antennas without routing them
again, or route them with their non-default rule and the first route's
layers), and to give the long hub nets a drive that holds their slew.
Both misses are rows of signoff/pending.

Revision B
==========

``eco/revision_b/layout.tcl`` (with the net names of ``c8ee076``) ran on
flow-8's final database::

    eco: 9 cells added
    eco: 0 router violations, 1 antenna violations

Its sign-off run (``signoff run signoff/chip_eq_b.toml -j 8``, by make)
failed. The bench passed 16 of 16 on the patched RTL, and lock, design,
size, structure, coverage, grid, crossings, macros, electrical, corners,
placement, mutants, exceptions, constrained, sdc, power and ir
passed. The layout failed:

- routing and lvs: 34 open nets, the new cells' nets among them
  (``eco_b_net_oldest_base_1`` is in 2 pieces) and the clock trunk and
  hub nets (``clock_trunk_0``), with 64 minimum-area shapes on met3 and
  met4 of the hub nets; parasitics failed on the same 34 nets.
- antenna: ``clock_hub_pair_11`` on met3, ratio 597.96 against 400.
- equiv and rtl: 913 of 11,270 registers' next states differ from
  revision B's synthesized netlist, and gatesim on the final netlist
  fails five runs (burst, contention, core_reset, lite_reset, delay_max)
  where the same runs pass on the RTL. The change that the script makes
  in the netlist is therefore not the patch's function, and it was not
  proved equal to it before layout.
- slack: hold misses at ff, -0.047 ns on 26 endpoints in the packer.
- clocks: the base layout's 8 clock pins (above).
- frozen: the except list's ``FILLER*`` matched no change.
- drc: 32 minimum-area shapes on met3 and 32 on met4 (m3.6, m4.4a),
  on the same hub nets.

Revision B is not signed off. The script's netlist edit needs a proof
against the patched RTL (compare points, as the equivalence reference
describes) before its layout is worth routing, and its routing must
leave the trunk and hub nets as the base routed them.

Own checks
==========

``make own_checks`` on flow-8: ``tests/scan/run.sh`` PASS (every chain
shifts), ``tests/xcheck/run.sh`` PASS, the grant traces of the
synthesized and final netlists PASS (6 passed each), the floorplan check
PASS (the scheduler's middle cell at (1655.4, 705.3) µm now lies in its
thinned area, which flow-5's placement missed by 36 µm), revision B's
patch tests PASS, and the clock check FAIL (above). Revision B's synthesized netlist
passes its grant trace (6 passed). Its final netlist fails it, 3 passed
and 3 failed: the sustained trace and the planted difference pass, and
burst, drop and pair_retire differ from cycles 405, 806 and 738 on, in
line with the equiv and gatesim failures of its sign-off run. Of the
nine own checks, 7 passed and 2 failed.
