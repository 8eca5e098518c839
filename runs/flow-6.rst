=====================================================
flow-6: make signoff from a clean clone, full run
=====================================================

This run is ``make -j 3 signoff`` in a fresh clone (made at ``4956631``,
build folder linked to an empty cache folder), brought to ``4e7b9eb`` with
``git pull``. The stages up to detailed routing are flow-5's own, built by
make in the same clone (runs/flow-5.rst, section Stages); their checksums
did not change with the pull, so make kept them. Everything after routing
ran by make: the ECO stage (two rounds, each in its own session, with the
router's passes stopped at 24 from ``aab4141``), the finish stage, the full
sign-off run of the base revision, revision B's synthesis, layout change
and sign-off run, and the project's own checks. Thread counts are the
committed ones (8 for the flow, 12 for the ECO rounds), with other runs
beside it on the same 15 cores, so its times are long.

It differs from flow-5 from the ECO's second round on. flow-5's second
round and finish stage were run by hand with the round script of
``2656a32``, which let the detailed router run to its end; here the round
stops at 24 passes.

ECO stage and finish
====================

The stage took 5,361 s::

    eco: round 1, 601 cells added, resized or moved, 0 removed, 1202 nets to route again
    eco: round 1, 2 router violations
    eco: round 1, 13 antenna violations, 0 open nets, 274 slew and 18 capacitance violations, setup -0.927 ns, hold 0.000 ns
    eco: round 2, 272 cells added, resized or moved, 0 removed, 271 nets to route again
    eco: round 2, 0 router violations
    eco: round 2, 7 antenna violations, 0 open nets, 213 slew and 8 capacitance violations, setup -0.043 ns, hold 0.000 ns
    eco: 2 rounds, 0 router violations, 7 antenna violations, 0 open nets

The first round's figures equal flow-5's line for line. The second round
changed the same 272 cells and 271 nets, and its routes came out
otherwise: 7 nets over the antenna ratio (flow-5: 8) and the worst
first-grant path at -0.043 ns (flow-5: +0.018 ns after its finish stage).
The finish stage (513 s)::

    finish: 55 routing violations in build/flow/reports/finish_drc.rpt, 7 antenna violations
    finish: slow       -0.043     -0.043      0.426      0.000
    finish: fast        4.380      0.000      0.079      0.000
    finish: first grant through oldest[0]  -0.043 ns to u_scheduler/bank_addr1[55]$_DFFE_PN0P_/D (1.5 ns needed)

The full sign-off run
=====================

``signoff run signoff/chip_eq.toml -j 8`` (the Makefile's base_signoff)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  mutants      2 of 2 items passed, 2124 s
    PASS  gatesim      24 of 24 items passed, 1740 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 681 s
    PASS  rtl          7 of 7 items passed, 1464 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 404 s
    N/A   frozen
    PASS  placement    4 of 4 items passed, 798 s
    PASS  macros       7 of 7 items passed, 1312 s
    PASS  grid         7 of 7 items passed, 1048 s
    PASS  routing      6 of 6 items passed, 2035 s
    OPEN  antenna      0 of 1 items passed, 802 s
    PASS  power        4 of 4 items passed, 1801 s
    PASS  ir           2 of 2 items passed, 2056 s
    PASS  drc          3 of 3 items passed, 5125 s
    PASS  lvs          10 of 10 items passed, 2731 s
    PASS  corners      12 of 12 items passed, 1378 s
    PASS  parasitics   3 of 3 items passed, 1335 s
    FAIL  slack        44 of 45 items passed, 1357 s
    PASS  clocks       16 of 16 items passed, 1733 s
    OPEN  electrical   9 of 19 items passed, 1338 s
    PASS  sdc          21 of 21 items passed, 1733 s
    PASS  constrained  19 of 19 items passed, 1732 s
    PASS  exceptions   3 of 3 items passed, 1732 s
    N/A   rebuilt
    N/A   levels
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults
    FAIL  record       10 of 15 items passed, 0 s
    SIGNOFF FAIL chip_eq (not signed off): 26 passed; failed: slack, record; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults
    figures: synth_cells=95773 cell_area_um2=833363 power_mw=145.777 setup_slack_ns=-0.038934 hold_slack_ns=0.079298 clock_latency_ns=3.11434 clock_skew_ns=0.527886 clock_slew_ps=142.335 wire_length_um=3.61629e+06

The failing items:

- slack, setup at ss in func: -0.039 ns, ``u_scheduler/older_pair[2]$_DFF_PN1_/Q``
  to ``u_scheduler/bank_addr1[55]$_DFFE_PN0P_/D``, 1 of 25,003 endpoints. This
  is the first-grant path that the finish stage reads at -0.043 ns.
- antenna: 7 nets, e.g. ``u_lane[1].u_mac/_05616_`` on met2 (684.86, at most
  400.00), ``u_bank_4/net494`` and ``u_bank_5/net493`` on met4 at the SRAM's
  ``csb0``.
- electrical: at ss 213 slew pins (worst ``u_scheduler/_20556_/Y`` 2.971 ns,
  at most 1.479) and 8 capacitance pins (``u_scheduler/_20556_/Y`` 104.5 fF
  against 50.36, SRAM ``dout1`` pins up to 63.29 fF against 27.56); at tt 8
  slew pins (SRAM ``addr0[4]`` of banks 4 and 5, up to 1.814 ns) and 4
  capacitance pins; at ff 3 capacitance pins. Both modes read the same.

Their causes, and the ECO rounds that answer them, are in runs/flow-7.rst.

Revision B's sign-off run
=========================

``signoff run signoff/chip_eq_b.toml -j 8`` ran beside it on revision B's
layout change of this run's final database (9 cells added, 0 router
markers, 8 nets over the antenna ratio). With the two runs, the ECO round
of flow-7 and klayout's and magic's decks side by side, the machine ran out
of memory and the kernel stopped that ECO round; revision B's run was then
stopped by hand (exit 143) in its drc and lvs checks, so it has no verdict.
Its items that had finished:

- crossings: ERROR, Yosys could not read the final netlist: the layout
  script had named a net and a cell ``eco_b_anchor_first_n``. The script's
  nets now take ``eco_b_net_`` (``c8ee076``), not yet run.
- bench, coverage, mutants: test=contention failed (INPUT_DROPS read
  0x07000101, the bench expected 0x05000104): the bench's scheduler
  reference held the base rule. With ``+revision=b`` it now follows revision
  B's (``c8ee076``); on the patched RTL, ``signoff run signoff/chip_eq_b.toml
  --only bench`` then gave 14 of 16, with two stimulus checks of test=burst
  and test=contention failing (carrier 0 reaches only 8 pending chips under
  revision B's rule, and a marker falls too close to another's use).
- power and ir: ERROR; parasitics, electrical, slack, antenna (8 nets),
  clocks and routing (minimum-area markers on met3 and met4 of
  ``clock_hub_pair_*``): FAIL; frozen: ERROR. Not read further in this run.

Own checks
==========

``make own_checks`` (part of ``make signoff``): 8 passed, 1 failed.

- ``tests/clock/check_clock_tree.sh``: PASS, 3.626 ns of insertion and
  0.556 ns of skew at ss, 1.327 and 0.185 ns at ff (as flow-5: the tree is
  the same).
- ``tests/scan/run.sh build/flow/11_final.odb``: PASS, all chains.
- ``tests/xcheck/run.sh build/flow/11_final.odb``: PASS, 50 passed.
- ``tests/trace/run.sh netlist`` on the synthesized and on the final
  netlist: PASS.
- ``tests/floorplan/check_floorplan.sh``: PASS (the listed scheduler-area
  miss stands in signoff/pending).
- ``eco/revision_b/run.sh``: PASS.
- ``tests/trace/run.sh --revision eco netlist`` on revision B's synthesized
  netlist: PASS; on revision B's final netlist: FAIL, Icarus stopped on the
  same five names given to a net and a cell (``eco_b_anchor_first_n``,
  ``eco_b_pend_high_none``, ``eco_b_pend_low_pair_n``, ``eco_b_pend_three``,
  ``eco_b_steps_done``), the cause of revision B's crossings error above.
