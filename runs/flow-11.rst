=======================================================================
flow-11: a leaf split and a second balance in the ECO, tried and undone
=======================================================================

This run is ``make -j 3 signoff`` from an empty build folder in a fresh
clone (the machine was new, so nothing was reused), started at ``005a7ac``
and brought forward by ``git pull`` to the ECO stage's scripts before that
stage began. The stages to the route stage took flow-10's scripts and gave
flow-10's figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - about 9 min
     - the same stages and inputs as flow-10
   * - clock tree
     - 284 s
     - leaves 3.172 to 3.671 ns on placement parasitics, 4,701 pads, clock
       pins at most 0.126 ns at tt (as flow-10)
   * - balance
     - 992 s
     - overflow 0; leaves 3.156 to 3.481 ns on the global routes (as flow-10)
   * - global route
     - 3,186 s
     - overflow 0; setup +0.061 ns, hold +0.044 ns at ff (as flow-10)
   * - route
     - 2,985 s
     - 0 markers, 79 nets over the antenna ratio, then 10; setup +0.076 ns,
       hold -0.054 ns at ff on the global-route estimate (as flow-10)

The global-route and route stages ran beside CI (``.ci/run``, which passed
at ``c28e664``), which is why they took longer than flow-10's.

First ECO: split leaves and a second balance
=============================================

Four changes to the ECO rounds were tried, aimed at flow-10's two clock
misses (``c28e664`` to ``4f06b33``):

- a leaf split: the first two rounds gave each leaf or gate clone with a
  register clock pin over 0.215 ns at ss (150 ps at tt, at the kit's lowest
  ratio of 1.50, less 7 ps) a twin on the same inputs beside half its
  loads;
- the changed clock nets below the taps marked as signal nets for the
  incremental global route, so that pad nets could take met1 and met2;
- the balance run again in the second round, on the first round's routed
  extraction, with the target held at the 95th percentile;
- and the 72 core reset-tree nets routed again in every round.

A probe on this run's tree database (global routes, a test limit of
0.17 ns) split 82 leaves, which legalized, and gave 6 of 10 relaxed pad
nets guides on li1 and met1 only, against 2 of 10 kept as clock nets.

The first round on the routed database::

    leaf split: round 1, 11286 register clock pins, worst 0.258 ns at the slow corner, 112 over 0.215 ns, 32 leaves split, 0 left
    balance: 2831 pads timed, 0.202 ns each on average
    balance: pass 1 on the extracted routes, leaves from 3.052 to 3.709 ns toward 3.392 ns, 1420 pads added, 100 taken off, ...
    eco: round 1, 1916 cells added, resized or moved, 100 removed, 4050 nets to route again
    eco: round 1, 2975 clock nets below the taps routed globally on the signal layers
    eco: round 1, overflow 28 after the incremental global route
    eco: round 1, 63 antenna violations, 0 open nets, 264 slew and 30 capacitance violations, setup 0.000 ns, hold -1.484 ns

flow-10's first round had added 204 pads and taken off 478. A twin hangs
on its leaf's pad net, so the balance no longer saw that pad
(``rebalance_last_pad`` takes a pad only where its net feeds one leaf),
took both leaves for unpadded ones, and set its target by the latest of
them. Then the incremental global route, with 28 overflowed edges, sent
new nets on detours whatever their layers. The worst hold path, read on
the round's extraction, shows it::

    clock_pad_2745_buffer/X (clkbuf_2)                     0.005 pF
    clock_repad_779_buffer/X (clkbuf_2)                    0.218 pF  0.890 ns slew
    clock_repad_2274_buffer/X (clkbuf_2)                   0.207 pF  0.844 ns slew
    u_fht/g_carrier[0].g_buffer[1]...u_gate_clone2119_split4/GCLK  0.205 pF  0.443 ns slew
    u_fht/g_carrier[0].g_buffer[1].entry[103]$_DFF_P_/CLK   2.922 ns, hold -1.484 ns at ff

The three pads lie within 100 µm of each other, yet clock_repad_779's net
has 69 guide boxes. The second round stopped before routing: the split's
count starts again in each session, so a net name of the first round came
up again and ``dbNet_create`` returned NULL. Round 1 met no pin without an
access point (DRT-1231) and took 10 minutes.

With no time left on this machine for another try, the ECO went back to
flow-10's balance (first round only, clock nets on met3 and met4, no split)
and kept only the reset-tree routing (``1d2cdef``). Reading the round's
log, the detours come from the incremental global route in the congested
transform region, not from the layer range alone. Any new clock net there
has to get its route in a full global route, or be checked and taken off
after the round, before an ECO balance or split can serve.

Second ECO and sign-off
=======================

(Filled in below once the run has ended.)

The ECO with flow-10's balance and the reset tree routed in every round ran
its rounds without a pin-access stop; the finish stage read setup +0.429 ns,
hold +0.080 ns at ff, first grant 1.601 ns at worst. Base sign-off
(``build/signoff/chip_eq``, at ``1d2cdef``)::

    FAIL  clocks       16 of 17 items passed, 544 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL chip_eq (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, drc, lvs, slack, antenna and record among them.
The clocks item was not read further before this record was written.
Revision B's layout on this base routed with 0 router violations and 2
antenna violations before its antenna passes, with 15 guide-less nets given
guides; its sign-off had not ended when this record was written.
