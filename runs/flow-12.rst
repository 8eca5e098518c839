==========================================================
flow-12: a clock_fix stage after the ECO, on a new machine
==========================================================

This run is ``make -j 3 signoff`` from an empty build folder in a fresh
clone on a new machine (nothing was reused). It started at ``1d59508``, was
stopped during global placement and started again at ``61ebc32`` with the
new clock_fix stage in the make graph, and was brought forward by
``git pull`` to the clock_fix stage's script of ``dcd47fd`` before that stage
ran. Every stage input from the first stage to finish is that of
``dcd47fd``; later commits change documents and records only, unless named
below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - about 10 min
     - the same inputs as flow-10 and flow-11
   * - clock tree
     - 224 s
     - leaves 3.172 to 3.671 ns on placement parasitics, 4,701 pads, clock
       pins at most 0.126 ns at tt on the placement estimate (as flow-11)
   * - balance
     - 850 s
     - overflow 0; leaves 3.156 to 3.481 ns on the global routes (as flow-11)
   * - global route
     - 3,005 s
     - overflow 0 (as flow-11)
   * - route
     - 3,805 s
     - 79 nets over the antenna ratio, 4 of them hub nets, then 10 left to
       the ECO (as flow-11)
   * - ECO
     - 3,999 s
     - five rounds; 0 router violations, 0 antenna violations, 0 open nets;
       setup +0.429 ns at ss, hold +0.080 ns at ff; first grant 1.601,
       2.084, 1.712 and 1.632 ns (as flow-11)
   * - clock_fix (third try)
     - 673 s
     - one clone moved, 13 detoured pad nets and the 143 trunk, hub and
       reset-tree nets routed again; 0 router and 0 antenna violations;
       worst clock pin 0.149 to 0.140 ns at tt; setup +0.429 ns, hold
       +0.002 ns at ff
   * - finish
     - about 4 min
     - 33 markers in the finish stage's check, 0 antenna violations; setup
       +0.429 ns, hold +0.002 ns; first grant 1.601, 2.082, 1.712 and
       1.632 ns

The clock_fix stage
===================

flow-10 and flow-11 missed sign-off's clock pin limit by 0.95 ps on four
registers of the transform's carrier 1, buffer 0. A new stage after the ECO
measures every register clock pin at the typical corner on an extraction of
the routes, and mends the drivers over 0.140 ns.

Its first measurement read 0.060 ns at worst on the routed database, the
same as on an unrouted one: the timer sees openrcx's extraction only once
it is written and read back as SPEF. With that step, the route stage's
database read::

    0.1492 u_fht/g_carrier[1].g_buffer[0].entry[77]$_DFF_P_/CLK   u_gate_clone1978 (sdlclkp_4)
    0.1401 u_fht/g_carrier[0].g_buffer[1].entry[184]$_DFF_P_/CLK  u_gate_clone2107 (sdlclkp_4)

``u_gate_clone1978`` drives four registers and stood 122 um from their
centre (at x = 1727.8 um, the registers at 1597.6 to 1635.8 um); its slew
comes from the wire, not the load. flow/scripts/clock_slew.tcl, the tree
stage's check, has the same gap in its branch for a routed database; the
flow runs it only on the tree stage's database, which is not routed.

Three tries on the ECO's database:

1. Give a quarter of the driver's registers to the nearest sibling (a clone
   of the same gate). A trial on the route stage's database stopped in
   detailed routing with DRT-1231 on a reset-tree pin that nothing had
   touched; the stage now routes the trunk, hub and core reset-tree nets
   again, as every ECO round does.
2. Give the sibling chosen near the registers those of them that lie nearer
   to it. The nearest sibling lay 76 um from them, and it went from 0.103
   to 0.189 ns; the stage stopped, as written, with the pin over 150 ps.
3. Move the driver itself to its registers' centre, with the decap taken
   out and every other cell locked. The legalizer found room 66.6 um from
   the centre (122.3 um before). The clone's pins read 0.101 ns, and the
   worst pin of the design 0.140 ns.

The same stage routes again, inside their pins' box, the clock nets of two
or three pins whose global-route guides reach more than 30 um beyond their
pins: 13 pad nets on this run (up to 93.3 um, ``clock_repad_1252``).

The cost is hold: the moved clone's input net is longer, so its four
registers are clocked later, and their inputs read +0.002 ns at ff
(``u_fht/g_carrier[1].g_buffer[0].entry[77]$_DFF_P_/D``), against +0.080 ns
before the stage. The stage does not repair hold.

Clock tree on the final database
================================

tests/clock on the ECO's database and on the final one (the stage between
them is clock_fix)::

    10_eco.odb:    slow  insertion 4.599  earliest 3.164  skew 1.435 (ns)
                   fast  insertion 1.641  earliest 1.197  skew 0.444
    11_final.odb:  slow  insertion 3.708  earliest 3.163  skew 0.545
                   fast  insertion 1.376  earliest 1.197  skew 0.179
    clock: PASS, insertion delay and skew within 3.800 ns and 0.600 ns at both corners

On the ECO's database the latest sinks were the transform's carrier 1,
buffer 1 entries at 4.599 ns, behind pad nets that the ECO's incremental
global route had sent up to 93 um beyond their pins. Routed again inside
their pins' box, they no longer set the insertion. The latest sinks are now
the four registers behind the moved clone (3.708 ns), whose input net grew.

Sign-off
========

First base run (``build/signoff/chip_eq``, pending at ``dcd47fd``)::

    PASS  slack        45 of 45 items passed, 351 s
    FAIL  clocks       16 of 17 items passed, 575 s
            pass slew/func/tt_025C_1v80: 140.66 ps (at most 150), u_fht/g_carrier[0].g_buffer[1].entry[184]$_DFF_P_/CLK; 0 of 11270 pins over
            pass port_skew/func/ss_100C_1v60/core_clk: 0.091694 ns (at most 0.5) ...
            fail pending/*: nothing fails under the pending row chip_eq:clocks: remove the row
    PASS  drc          3 of 3 items passed, 2010 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL chip_eq (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

Every item of the clocks check passed; the one failure was the pending row,
which was taken off (``1644816``). Sign-off's figures: setup +0.401 ns at ss,
hold +0.0019 ns at ff (func and shift), clock skew 0.519 ns, port skew
0.092 ns, clock pin slew 140.66 ps, power 161.7 mW. runs/signoff.csv was
renewed from them (``e9dafe4``).

Revision B's first layout session stopped: its hold repair, with a margin
of 0.05 ns, put five buffers beside the base's +0.002 ns transform
registers, where the legalizer found no room (DPL-0036). The layout now
repairs hold to sign-off's bar without margin (``b77a929``), and
``make -j 3 signoff`` was run again in the same build folder: only the
stages after finish that depend on the layout script, and the sign-off
runs, ran again.

Second base run, after the pending row came off (``build/signoff/chip_eq``,
at ``e9dafe4``; the database is the same)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chip_eq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(lock is not applicable in a clone outside the project's folder, where the
locked limits are not found; ``signoff lock`` in the project compares them.)

Worst paths of the passing run
------------------------------

Written by ``runs/worst_paths.py build/signoff/chip_eq``. The setup paths
are the output handshake's budget (``m_axis_tready`` into the packer),
which the ECO's closing rounds hold; the hold paths are the four transform
registers behind the clone that clock_fix moved, which no stage repaired
after it.

.. list-table:: Worst setup paths at ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Mode
     - Group
     - Startpoint
     - Endpoint
   * - +0.401
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/stored[2]$_DFF_PN0_``
   * - +0.602
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/stored[3]$_DFF_PN0_``
   * - +0.621
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/stored[1]$_DFF_PN0_``
   * - +0.635
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/m_axis_tlast$_DFFE_PN0P_``
   * - +0.649
     - func
     - core_clk
     - ``m_axis_tready``
     - ``u_packer/m_axis_tuser[0]$_DFFE_PN0P_``

.. list-table:: Worst hold paths at ff_n40C_1v95
   :header-rows: 1

   * - Slack (ns)
     - Mode
     - Group
     - Startpoint
     - Endpoint
   * - +0.002
     - func
     - core_clk
     - ``u_fht/g_carrier[1].g_buffer[0].entry[103]$_DFF_P_``
     - ``u_fht/g_carrier[1].g_buffer[0].entry[77]$_DFF_P_``
   * - +0.002
     - shift
     - core_clk
     - ``u_fht/g_carrier[1].g_buffer[0].entry[103]$_DFF_P_``
     - ``u_fht/g_carrier[1].g_buffer[0].entry[77]$_DFF_P_``
   * - +0.018
     - func
     - core_clk
     - ``u_fht/g_carrier[1].g_buffer[0].entry[181]$_DFF_P_``
     - ``u_fht/g_carrier[1].g_buffer[0].entry[155]$_DFF_P_``
   * - +0.018
     - shift
     - core_clk
     - ``u_fht/g_carrier[1].g_buffer[0].entry[181]$_DFF_P_``
     - ``u_fht/g_carrier[1].g_buffer[0].entry[155]$_DFF_P_``
   * - +0.034
     - func
     - core_clk
     - ``u_fht/g_carrier[0].g_buffer[1].entry[311]$_DFF_P_``
     - ``u_fht/g_carrier[1].g_buffer[0].entry[207]$_DFF_P_``


Before and after, against flow-8
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-8
     - flow-10
     - flow-12
   * - Sign-off verdict (base)
     - FAIL (clocks)
     - FAIL (clocks, record)
     - PASS
   * - Clock pin slew at tt, worst
     - 161.98 ps
     - 150.95 ps
     - 140.66 ps
   * - Insertion / skew at ss (tests/clock, final database)
     - 3.829 / 0.766 ns
     - 4.603 / 1.440 ns
     - 3.708 / 0.545 ns
   * - Setup at ss / hold at ff (sign-off)
     - +0.151 / +0.062 ns
     - +0.403 / +0.080 ns
     - +0.401 / +0.002 ns
   * - First grant, worst of four (finish stage)
     - 1.648 ns
     - 1.582 ns
     - 1.601 ns

Revision B
==========

The edit (``make eco_edit``) on flow-12's final database: 73 cells added,
3 removed (``u_scheduler/_11193_``, ``_11320_`` and ``_11619_``, the names
that signoff/chip_eq_b.toml excepts), 19 nets cut; ``make eco_proof`` proved
it before layout. The second layout session (``b77a929``)::

    eco: before repair, setup -1.043 ns at the slow corner
    eco: after repair, setup 0.091 ns at the slow corner, hold 0.002 ns at the fast corner
    eco: 73 edit cells, 73 cells added in all, 0 resized, 0 moved, 145 nets to route
    eco: 15 changed nets without guides after the incremental global route given guides over their cells
    eco: 0 router violations, 3 antenna violations
    eco: antenna pass 1, 9 nets took diodes
    [ERROR DRT-0352] Input route guides are congested.

The incremental global route had ended with congestion
(``-allow_congestion``, GRT-0115). The first detailed route of the session
took its guides; the second, in the antenna pass after the diodes, refused
them. Revision B therefore has no final database on flow-12, and its
sign-off, own checks and hand-off did not run. Not tried yet: the antenna
pass in a session of its own, as the ECO rounds do, or the diodes placed
before the session's one detailed route.

Own checks, run by hand
=======================

``make own_checks`` waits for revision B's layout, so it did not run. On
the base's final database these were run by hand in the build folder::

    PASS tests/clock/check_clock_tree.sh --db build/flow/11_final.odb
    PASS tests/scan/run.sh build/flow/11_final.odb
    PASS tests/floorplan/check_floorplan.sh
    PASS tests/xcheck/run.sh build/flow/11_final.odb

The grant trace of the final netlist (``tests/trace/run.sh netlist``) and
the trunk-wire comparison had not ended when this record was written; the
comparison is expected to fail, since the ECO rounds and clock_fix route the
trunk and hub nets again.

CI (``.ci/run``) passed at ``42654db`` and, before, at ``8db24b5``.
