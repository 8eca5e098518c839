==========================================================
flow-7: the ECO's closing rounds on flow-6's second round
==========================================================

flow-6 (runs/flow-6.rst) ended its two ECO rounds with 7 nets over the
antenna ratio, 213 slew and 8 capacitance pins at ss, and -0.043 ns of setup
on the first-grant path. This run adds the closing rounds of the ECO stage
(``flow/scripts/eco_round.tcl``, rounds 3 and later) and runs them by hand,
as the stage's driver would, on flow-6's second-round database
(``build/flow/eco/after_2.odb`` of the clean clone, copied to a work
folder with flow-6's synthesized netlist and SRAM views). Rounds 3 and 4
ran the round script of ``bd94616``, round 5 that of ``ee990c2``; the
finish stage is unchanged. The stage at ``ee990c2`` would run all three
closing rounds with its own script, so a make run from a clean checkout
need not give these figures; it has not run.

Diagnosis
=========

Read on flow-5's second round (the same repair as flow-6's, whose figures
it matches but for one antenna net), with the round's extraction loaded:

- The 221 pins with a slew or capacitance miss at ss lay on 15 nets. Five
  were SRAM address nets driven by ``buf_16`` repeaters and carrying 32 to
  88 diodes each (``net3685``: 92 loads, 88 of them diodes): an SRAM input has
  0.06 µm² of gate area (flow/macro_views.sh), so a long met3 or met4 route
  into it stays over the side-area ratio at any number of diodes (the
  kit's rule allows at most 11,600, reached at 22.5 µm² of diode; ``csb0`` of
  bank 5 read 23,610). Every antenna repair had added more diodes, whose
  load slowed ``u_bank_4/u_sram/addr0[4]`` to 2.69 ns.
- The others: a sixth repeater net into an SRAM address pin; two nets of a
  ``nand2_1`` driving 11 and 12 diodes; an ``inv_1``, a ``nor2_1`` on 103 fF
  (``u_scheduler/_20556_``), a ``nand2_4`` and a ``nor2_8`` over their limits; and
  three SRAM ``dout1`` nets over the 27.56 fF limit.
- ``repair_design`` found 28 slew violations in the second round (a count of
  drivers; 20 when tried again on that round's result), repaired them, and
  the next extraction showed them or new ones: it times every net that it
  changes on wire-load estimates (EST-0027), so a resized driver or a new
  buffer looked good until the routes were extracted.
- Setup on the SRAM pins had room: 3.3 ns at ``addr0``, 4.1 ns at ``csb0``
  and 2.0 ns from ``dout1`` at ss.

The closing rounds
==================

A closing round (3 and later) differs from the first two in its repair:

- SRAM inputs: each data, address and control input whose net is over the
  antenna ratio or carries more than 8 diodes gets a ``buf_2`` at its pin,
  and that net's diodes are taken off.
- Antenna: a diode is placed beside each other input over the ratio, by
  script (``repair_antennas`` stopped with SIGSEGV in
  ``RepairAntennas::setDiodeLoc`` on the third round's database, also run
  alone on it); from ``ee990c2`` a buffer whose input is over the ratio is
  also made a ``buf_16``.
- Slew and capacitance, on the extracted routes: an SRAM output over its
  limit gets a ``buf_4`` at its pin; another driver takes the next larger
  drive of its family until its net has no miss; where the largest drive
  leaves one, a ``buf_8`` goes halfway between the driver and the loads
  with a miss (at the loads' middle in ``bd94616``).
- Setup (sizing only, with the scheduler's reserve) and hold as before.

Rounds
======

Round 3 (``bd94616``, 42 min beside other runs)::

    eco: round 3, 7 antenna violations on the routes it starts from
    eco: 678 diodes taken off 18 SRAM input nets
    eco: 9 diodes put beside inputs over the antenna ratio
    eco: 42 SRAM inputs and 3 SRAM outputs buffered at their pins, 7 drivers sized up, 2 nets split by a buffer, 0 nets left
    eco: round 3, 64 cells added, resized or moved, 678 removed, 127 nets to route again
    eco: round 3, 0 router violations
    eco: round 3, 13 antenna violations, 0 open nets, 2 slew and 0 capacitance violations, setup 0.000 ns, hold 0.000 ns

The 13 nets over the ratio were the inputs of the new SRAM input buffers,
whose nets had lost their diodes (ratios 480 to 2,689 on met2 and met3,
and one of 8,827 on met4). Round 4 (``bd94616``; a first try was stopped by
the kernel when the machine ran out of memory beside two sign-off runs, and
it was started again)::

    eco: round 4, 13 antenna violations on the routes it starts from
    eco: 16 diodes put beside inputs over the antenna ratio
    eco: 4 SRAM inputs and 0 SRAM outputs buffered at their pins, 1 drivers sized up, 1 nets split by a buffer, 0 nets left
    eco: round 4, 34 cells added, resized or moved, 0 removed, 90 nets to route again
    eco: round 4, 0 router violations
    eco: round 4, 2 antenna violations, 0 open nets, 2 slew and 0 capacitance violations, setup 0.000 ns, hold 0.000 ns

Left: ``u_bank_5/net493`` at an SRAM input buffer's input on met4 (8,827
against 4,199 with its diodes) and ``load_split3746`` on met2 (770 against
400); the slew pins were the inputs of a load buffer at its loads' middle
and of an SRAM input buffer, at the end of long routes. Round 5
(``ee990c2``)::

    eco: round 5, 2 antenna violations on the routes it starts from
    eco: 2 diodes put beside inputs over the antenna ratio, 2 of those inputs' buffers made buf_16
    eco: 0 SRAM inputs and 0 SRAM outputs buffered at their pins, 1 drivers sized up, 1 nets split by a buffer, 0 nets left
    eco: round 5, 6 cells added, resized or moved, 0 removed, 43 nets to route again
    eco: round 5, 0 router violations
    eco: round 5, 0 antenna violations, 0 open nets, 0 slew and 0 capacitance violations, setup 0.000 ns, hold 0.000 ns

Each round's setup repair ran with the scheduler's reserve applied (9, 61
and 8 endpoints short of it), which sized the first-grant paths up round by
round.

Finish stage
============

::

    finish: 45 routing violations in build/flow/reports/finish_drc.rpt, 0 antenna violations
    finish: slow        0.410      0.000      0.426      0.000
    finish: fast        4.379      0.000      0.081      0.000
    finish: first grant through oldest[0]   1.618 ns to u_scheduler/ahead[18]$_DFF_PN0_/D (1.5 ns needed)
    finish: first grant through oldest[1]   1.458 ns to u_scheduler/ahead[445]$_DFF_PN0_/D (1.5 ns needed)
    finish: first grant through oldest[2]   1.816 ns to u_scheduler/bank_addr1[17]$_DFFE_PN0P_/D (1.5 ns needed)
    finish: first grant through oldest[3]   1.534 ns to u_scheduler/ahead[445]$_DFF_PN0_/D (1.5 ns needed)

The 45 are the finish stage's own check, on the clock trunk and hub nets
with their double-width, double-spacing rule, as in flow-5; the detailed
router reported none. The first-grant reserve is met through three of the
four ``oldest`` bits and missed by 0.042 ns through ``oldest[1]``.

Sign-off
========

``signoff run signoff/chip_eq.toml -j 8 --record --out
build/signoff/chip_eq`` on flow-7's final database and GDS gave no
verdict. The machine it ran on was replaced while drc was still running,
and the run folder, its report and flow-7's databases went with the
machine's cache; ``--record`` wrote nothing, since the run had not ended.
Of the checks that had ended, as the run printed them: slack passed 45 of
45, and antenna, clocks, routing, lvs, ir, parasitics and mutants passed;
electrical failed on one pin::

    u_bank_4/u_sram/dout1[6]   28.08 fF load against a limit of 27.56 fF (ss), 27.59 fF (tt)

The closing round's own extraction had read the same 28.08 fF, yet
``report_check_types -violators`` and the violation count of the round
left the pin out, while the same report for its net alone marked it
VIOLATED with a slack of -0.00. The figures other than the verdicts above
were not written down before the machine went, and are not given here.

Sixth round: SRAM outputs from 90% of their limit
==================================================

A trial that set ``sta::set_pin_capacitance_limit`` to 90% of the view's
limit on the SRAM outputs buffered none of them and was stopped. The round
script then read each SRAM output net's load directly
(``sta::Net_capacitance`` at the slow corner) and buffered every output
over 24.8 fF at its pin with a ``buf_4`` (``6eab3b8``). Run as a sixth
round on flow-7's fifth, in its own worktree: 9 SRAM outputs buffered,
then 0 nets over the antenna ratio, 0 slew and 0 capacitance violations,
setup and hold met, 0 router markers and 0 open nets. Its finish stage
and sign-off did not run before the machine was replaced, and its
database went with it. Run flow-8 repeats the whole flow by make with
this script (runs/flow-8.rst).

Own checks
==========

Run by hand on flow-7's final database, as ``make own_checks`` runs them:
``tests/clock/check_clock_tree.sh`` PASS (3.628 ns of insertion and 0.558 ns
of skew at ss, 1.327 and 0.185 ns at ff), ``tests/scan/run.sh`` PASS (all
chains), ``tests/xcheck/run.sh`` PASS (50 passed), ``tests/trace/run.sh
netlist build/flow/11_final.v`` PASS (6 passed). The synthesized netlist and
the placement are flow-6's, whose checks passed (runs/flow-6.rst).
